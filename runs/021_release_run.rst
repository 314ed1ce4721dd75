Run 021: the second release run of release 1.1
================================================

Run 021 is ``make signoff THREADS=8`` from a clean clone of commit ``27d1c1a`` with ``build/`` a link to an empty
folder (``build_rel021`` under the cache folder), on a machine whose cache folder was empty: every stage ran from
the committed files. Against run 020 (commit ``8985136``) it changes three things, each from run 020's record:

- The row-end M5 straps, and their vias, end one rail above the last row that ends beside them (commit
  ``55ae252``). Run 020's two routes left ten markers at channel 1's mouth, nine on supply via landings and five
  of those on row-end straps; the probe of this change routed to 1 marker.
- Each ECO round first gives a clock net with an input pin over 250 ps at SS a repeater for each column of its
  loads, and repairs setup to 25 ps above zero (commit ``f69d092``). Run 020's round left two clock pins at 321.4
  and 320.5 ps, which repair does not touch, and lost 18.2 ps of setup from the repaired figure to the rerouted one.
- Each ECO round moves the signal cells of every marker of the last route out of a box 0.3 um round the marker,
  and holds them out while it legalizes (commit ``57f6e45``). Net ``_04576_`` met the same VDD via landing at
  x = 126.705 um, y = 133.6 um in run 020's round and in the row-end probe's route.

Placement, tree and global route
--------------------------------

::

    place: wns -24.7 ps, tns -151.5 ps, 56034 cells, utilization 55.1%
    cts: mean insertion at SS, clk 356.0 ps, axi_clk 347.1 ps
    cts: after repair at SS, setup wns -14.4 tns -52.7 ps, hold wns 16.5 tns 0.0 ps
    cts: after repair at FF, setup wns 54.9 tns 0.0 ps, hold wns 11.7 tns 0.0 ps
    route: global route at SS, setup wns -44.3 tns -509.2 ps, hold wns 11.6 tns 0.0 ps
    route: global route repaired at SS, setup wns 2.2 tns 0.0 ps, hold wns 21.9 tns 0.0 ps
    route: global route repaired at FF, setup wns 52.3 tns 0.0 ps, hold wns 8.5 tns 0.0 ps

Synthesis, floorplan and placement took 15 minutes, the tree stage 20 and the global-route stage 19. The figures
equal the row-end probe's (run 020's record) at every stage, and placement and the tree stage also equal run
020's.

Two global-route stages from one tree database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While run 021's global-route stage ran, a second copy of it ran beside it at the same thread count (6) from a
copy of run 021's tree database (``build_grt2`` under the cache folder, the stage script run directly with
``BUILD_DIR`` set, as make runs it). The two databases written out as DEF give one SHA-256
(``353ed42f13577f6e``, first 16 digits), and the two stage reports are equal byte for byte. So the global-route
stage of the flow as it now stands repeats, as run 019's two copies and run 020 did on the flow before the strap
change.

Detailed route
--------------

The detailed route (12 threads, 65 minutes, 32.1 GB at its peak) went 27,347, 4,982, 3,638, 923, 523, 385, 317,
276, 221, 51, 27 and 23 markers over its first twelve passes and then stood at 1 marker to the twentieth: pass for
pass the row-end probe's route. The one marker is the probe's:

::

    Metal Spacing  _04576_, VDD   (126.705, 133.633) - (126.720, 133.667)   M3

    route: detailed route (placement estimates) at SS, setup wns -37.2 tns -1387.3 ps, hold wns -2.1 tns -2.1 ps
    route: detailed route (placement estimates) at FF, setup wns 30.0 tns 0.0 ps, hold wns -111.8 tns -26011.7 ps
    eco: round 0 (5_route.odb), setup wns -12.0 tns -12.0 ps at SS, hold wns 9.6 ps at SS and -15.2 ps at FF,
         3 slew 0 cap 0 fanout violations, 0 cells added, 1 router markers, 27 misses, 1.5 min

Extracted (round 0 of the ECO stage), the routed block has 27 misses: one setup endpoint at -12.0 ps (entry 23's
``complete`` to ``u_resolver.result_word[1]``, the path of run 020's round), 22 hold endpoints at FF down to
-15.2 ps (the worst from bank 0's ``result_locator[3]`` into the window's ``input_locator[3]``), the D pins of ``write_data_q[63]``
in banks 5 to 7 at 327.0 to 340.7 ps against 320 ps, and the marker. No clock pin is over the slew limit on this
route, but three clock nets have input pins over the ECO stage's 250 ps threshold (below).

ECO stage
---------

::

    eco: round 1, clock net clknet_6_10__leaf_clk_regs (input slew up to 320.0 ps, 11 loads) split into 2 columns
    eco: round 1, clock net clknet_6_32__leaf_clk_regs (input slew up to 271.3 ps, 8 loads) split into 1 columns
    eco: round 1, clock net clknet_6_33__leaf_clk_regs (input slew up to 258.1 ps, 9 loads) split into 2 columns
    eco: round 1, marker on M3 at (126.705, 133.633) between _04576_, VDD: 2 cells moved out of 0.3 um round it
    eco: round 1, 603 cells new or changed, 2301 nets touched, 2026 of them unrouted first, then the wires of
         all 61240 routed nets taken up
    eco: round 1 steps (min), clock repeaters 0.1, design rules 0.3, threshold swaps 0.6, setup 0.1, hold 0.4,
         placement 0.1, global route 0.0, detailed route 50.3, extraction 1.5
    eco: round 1, setup wns 10.8 tns 0.0 ps at SS, hold wns 9.8 ps at SS and -5.7 ps at FF, 0 slew 0 cap
         0 fanout violations, 226 cells added, 0 router markers, 2 misses, 53.5 min

Round 1 put five clock repeaters on three leaf-level clock nets (the line for ``clknet_6_32`` reads "1 columns":
the log's wording), moved two cells off the marker, and routed the whole block again to 0 markers in twelve
passes (26,999, 4,773, 3,404, 482, 252, 178, 83, 31, 13, 13, 6, 0), 50 minutes at 12 threads against run 020's
round's 91. Setup went from -12.0 to +10.8 ps at SS, the slews to none, the marker to none. Two hold endpoints
stand at FF, -5.7 and -5.2 ps, both in bank 3 (``locator_capture[95]`` to ``result_locator[31]`` and
``locator_capture[30]`` to ``result_locator[30]``): the capturing registers now hang below one of the new
repeaters (``clock_repeater_r1_1``, 76.9 ps at FF with the 100 um wire down from the north band ahead of it),
while the launching registers sit on bank 3's gated capture clock. The repeater took the slew off the leaf
buffers' inputs and clocks its loads later; the round's hold repair had timed it on estimated wires, and the
extracted route left these two endpoints short.

::

    eco: round 2, 83 cells new or changed, 216 nets touched, 173 of them unrouted first, then the wires of
         all 63252 routed nets taken up
    eco: round 2 steps (min), clock repeaters 0.0, design rules 0.2, threshold swaps 0.3, setup 0.0, hold 0.2,
         placement 0.1, global route 0.0, detailed route 45.7, extraction 1.3
    eco: round 2, setup wns 20.4 tns 0.0 ps at SS, hold wns 17.2 ps at SS and 8.9 ps at FF, 0 slew 0 cap
         0 fanout violations, 42 cells added, 0 router markers, 0 misses, 47.8 min
    eco: 5_eco.odb is round 2 with 0 misses, 102.9 min in all

Round 2 found no clock net over the threshold and no marker to clear, repaired the two hold endpoints, and
routed the block again to 0 markers in fourteen passes (27,273, 4,794, 3,422, 458, 267, 169, 147, 122, 72, 27,
14, 6, 6, 0). The ECO stage ended with no miss: setup +20.4 ps at SS, hold +17.2 ps at SS and +8.9 ps at FF, in
103 minutes for two rounds.

Final stage, views and sign-off
-------------------------------

::

    final: func at SS (extracted), setup wns 20.4 tns 0.0 ps, hold wns 17.2 tns 0.0 ps
    final: func at FF (extracted), setup wns 58.8 tns 0.0 ps, hold wns 2.2 tns 0.0 ps
    final: shift at SS (extracted), setup wns 5464.4 tns 0.0 ps, hold wns 17.2 tns 0.0 ps
    final: shift at FF (extracted), setup wns 5652.6 tns 0.0 ps, hold wns 7.1 tns 0.0 ps

The final stage read FF hold at +2.2 ps where the ECO stage, which loads SS and FF in one session, read +8.9 ps;
sign-off, one corner at a time, reads +8.9 ps (below). The final stage's figure is the lower one and is met.

``make signoff`` then wrote the hand-off views and ran the complete sign-off on the build folder, the own checks,
the model check and the hand-off check:

::

    SIGNOFF PASS clutha_hle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS scan_shift 16 chains flushed
    PASS four_state four_state: PASS, no unknown control output in 400 cycles after reset
    PASS floorplan PASS vt_share             SLVT 5.8% of 63279 cells (at most 32%), LVT 53779, RVT 5832, SLVT 3668
    PASS spares 992 spares (123.2 um2) as placed, fixed, outputs open, inputs tied
    PASS clock_report clk      sinks 13388 leaves  822  insertion min  344.8 max  416.2 mean  377.6 ps  skew  71.4 ps
                               slew 47.4 ps  port registers 303 within 26.5 ps of the mean  (SS, extracted)
    PASS clock_report axi_clk  sinks   103 leaves    8  insertion min  362.1 max  371.2 mean  367.0 ps  skew   9.1 ps
    model_check: PASS SS, 6 arcs of build/clutha_hle/views/clutha_hle_SS.lib within the tolerance
    model_check: PASS TT, 6 arcs of build/clutha_hle/views/clutha_hle_TT.lib within the tolerance
    model_check: PASS FF, 6 arcs of build/clutha_hle/views/clutha_hle_FF.lib within the tolerance
    handoff_check: PASS func SS, setup +17.51 ps with the constraints and +17.51 ps resolved, hold +17.17 and +17.17 ps,
                   57253 endpoint slacks within 0.00 ps
    handoff_check: PASS func FF, setup +56.05 ps with the constraints and +56.05 ps resolved, hold +8.88 and +8.88 ps,
                   57253 endpoint slacks within 0.00 ps
    handoff_check: PASS shift SS, setup +5456.33 ps with the constraints and +5456.33 ps resolved, hold +17.17 and
                   +17.17 ps, 33968 endpoint slacks within 0.00 ps
    handoff_check: PASS shift FF, setup +5647.42 ps with the constraints and +5647.42 ps resolved, hold +9.95 and
                   +9.95 ps, 33968 endpoint slacks within 0.00 ps

(TT passed in both modes as well, with 0.00 ps between the two constraint sets.) This is the first run of the
hand-off check on a routed block: the hand-off set alone, with its resolved SDCs, times the final netlist and
SPEF to the same slack at every endpoint as the block's own constraints do.

Release bars
------------

``signoff run signoff/clutha_hle.toml --only slack,routing,power,placement,constrained,exceptions,size --record``
ran in the clone on the same build folder, with an output folder of its own, once the GDS was written, and
wrote ``runs/signoff.csv`` (committed with this record). ``signoff run signoff/clutha_hle.toml --release`` then
ran in the clone, whose pending list is empty, with that file:

::

    PASS  slack        39 of 39 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           3 of 3 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS clutha_hle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run 021 is signed off at ``clutha_hle`` under the release bars, and it is the release run of release 1.1. Lock
is not applicable in a clone with no lock folder beside it; CI runs it. The run took about 4 hours 40 minutes from the
first stage to the release verdict on this machine.

==============================  =====================  =====================  =====================
extracted, SS unless named      run 018 (1.0)          rebuild of 1.0         run 021 (1.1)
==============================  =====================  =====================  =====================
placement                       +14.3 ps               +14.3 ps               -24.7 ps, spares in
tree stage                      -4.8 ps                -4.8 ps                -14.4 ps
end of global-route stage       -0.9 ps                -17.7 ps               +2.2 ps
detailed route                  1 marker               14 markers             1 marker
ECO round 0                     -5.8 ps, 49 misses     -3.3 ps, 88 misses     -12.0 ps, 27 misses
ECO round 1                     +12.6 ps, 0 misses     +2.4 ps, 21 misses     +10.8 ps, 2 misses
ECO round 2                     not needed             not finished           +20.4 ps, 0 misses
setup at SS, TT, FF             +12.6, +45.3, +56.4    not run                +17.5, +44.3, +56.0 ps
hold at SS, TT, FF              +15.9, +14.4, +3.9     not run                +17.2, +14.6, +8.9 ps
port-register skew              28.6 ps                not run                23.7 ps
``clk`` mean, skew              372.2, 94.4 ps         not run                377.6, 71.4 ps
wire length                     648,829 um             not run                667,892 um
placed cells                    62,121                 not run                63,279 (992 spares)
static drop VDD, VSS, sensor    1.11, 1.09, 0.49%      not run                1.11, 1.09, 0.49%
power                           160.40 mW              not run                160.65 mW
sign-off                        SIGNOFF PASS           not run                SIGNOFF PASS
==============================  =====================  =====================  =====================

Not done
--------

- The plan's clock aims are not met: ``clk`` skew 71.4 ps against 60 ps and mean insertion 377.6 ps against
  about 300 ps (own clock report, extracted, SS). Sign-off's port-register skew is 23.7 ps against 47.15 ps.
  One bank's registers on one sub-tree was not tried.
- The ECO stage's clock repeaters stand above their topmost load, with the long wire from the north band ahead
  of them, and cost two FF hold endpoints in round 1 that round 2 repaired. The split belongs in the tree stage.
- Each ECO round still routes the whole block again (50 and 46 minutes here).
- The global-route stage was run twice from run 021's tree, and the detailed route repeated the row-end
  probe's pass for pass from a global route with the same figures at the same thread count. The ECO stage with its new steps
  ran once, so its spread between two runs is not measured.
