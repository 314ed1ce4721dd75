Run 013: the ungated tree alone in the band, from a clean checkout
==================================================================

Run 013 is one ``make signoff THREADS=8`` from a clean clone of commit ``1411ade`` with ``build/`` a link to an
empty folder (``build_rel013`` under the cache folder). Against run 012b it changes three things: the tree stage
moves only the buffers of the ungated trees to the north band, the ECO stage dates its output so that make does
not run it again, and the floorplan check reads the routed layers from DEF. ``make signoff`` now builds the
hand-off views and runs the model check as well.

Tree stage
----------

Run 012b's move also lifted the root buffers of gated sub-trees from their channels to the band. The move now
takes only buffers reached from the ``clk`` and ``axi_clk`` ports through buffers, never through a clock gate.

::

    cts: 594 buffers in the ungated trees
    cts: 69 trunk buffers moved from the bank row to the north band
    clock_balance: clk round 1, 13228 registers from 291.7 to 425.0 ps, late end 414.2 ps, 21 branches early
    clock_balance: clk, 19 buffers inserted, registers from 352.7 to 422.5 ps
    cts: mean insertion at SS, clk 352.6 ps, axi_clk 345.9 ps
    cts: after repair at SS, setup wns -8.4 tns -13.2 ps, hold wns 14.4 tns 0.0 ps
    cts: after repair at FF, setup wns 58.1 tns 0.0 ps, hold wns 9.0 tns 0.0 ps

On placement estimates the registers spread 69.8 ps, and the mean insertion fell from 485.1 ps (run 012) to
352.6 ps: the balance needed 19 delay buffers, against 120, since the gated trees no longer set a late end.
The stage added 154 hold buffers.

Global-route stage
------------------

::

    route: global route at SS, setup wns -173.6 tns -31390.3 ps, hold wns -48.8 tns -770.6 ps
    route: mean insertion at SS, clk 380.4 ps, axi_clk 354.7 ps
    route: setup repaired at SS, setup wns -27.5 tns -55.7 ps, hold wns -49.2 tns -876.5 ps
    route: hold repaired at SS, setup wns -27.5 tns -180.4 ps, hold wns 13.5 tns 0.0 ps
    route: global route repaired at SS, setup wns -139.0 tns -8445.4 ps, hold wns 2.7 tns 0.0 ps
    route: global route repaired at FF, setup wns 45.5 tns 0.0 ps, hold wns -19.1 tns -96.6 ps

Repair on global-route parasitics reached -27.5 ps (run 012b: -101.9 ps), and then legalizing its 796
design-rule buffers and routing their nets again took the stage back to -139.0 ps (TNS -8.4 ns). The legalizer
moved cells by 18.8 um at most and added 2% to the wire length.

The worst path after the stage (``5_1_grt_report.txt``) runs from ``u_window.gen_entry[2].complete`` to
``u_resolver.result_word[14]`` and crosses the block twice: a buffer at x = 288 um (``place10773``, 20 loads),
logic at x = 157 to 175 um, and the capture flop's input inverter at x = 286 um. Two of its nets carry most of
the loss: ``net9275`` (42.7 fF, 15 loads, 223 ps of wire at SS) with 124 of its 209 um of guides on M3 and 38 um
on M2, and ``net17984`` (41.4 fF into one inverter, 151 ps). Over all 62,826 signal nets the guides weigh out at
0.0324 kohm/um and 0.1724 fF/um, which is the platform's estimate for placement (0.0323 and 0.1733): placement
predicts the average wire, but the router lays these long nets on the lower layers (probe on
``5_1_grt.odb``).

A variant of the stage on the same tree (``build/v013g``, not committed) gave the router's first route a 10%
share of timing-critical nets and repaired again after legalizing:

::

    route: global route at SS, setup wns -229.5 tns -32026.6 ps, hold wns -44.8 tns -627.5 ps
    route: setup repaired at SS, setup wns -6.8 tns -6.8 ps, hold wns -44.8 tns -696.6 ps
    route: legalized at SS, setup wns -148.9 tns -15860.0 ps, hold wns 6.8 tns 0.0 ps
    [ERROR EST-0104] inconsistent parasitics state

Its repair reached -6.8 ps, and legalizing lost it again (-148.9 ps); the second repair stopped at once on
EST-0104. The critical share is not kept.

Detailed route
--------------

The detailed route ended with no markers after its eighth pass (27,441 after the first, about 55 minutes at
12 threads).

ECO stage
---------

::

    eco: round 0 (5_route.odb), setup wns -146.9 tns -11348.7 ps at SS, hold wns -8.7 ps at SS and -13.9 ps
         at FF, 505 slew 1 cap 0 fanout violations, 0 cells added, 0 router markers, 826 misses, 1.4 min
    eco: round 1, 1696 cells new or changed, 4868 nets touched, 3806 of them unrouted
    eco: round 1, DRT-1231 on 1 pins, 4 more nets unrouted, detailed route again
    eco: round 1, DRT-1231 on 1 pins, 3 more nets unrouted, detailed route again
    eco: round 1 steps (min), design rules 0.4, threshold swaps 0.5, setup 0.7, hold 0.3, placement 0.1,
         global route 0.0, detailed route 58.4, extraction 1.3
    eco: round 1, setup wns -59.6 tns -798.2 ps at SS, hold wns 20.7 ps at SS and 7.3 ps at FF, 13 slew 0 cap
         0 fanout violations, 678 cells added, 15812 router markers, 15866 misses, 61.6 min
    eco: WARNING no round reduced the misses, 5_eco.odb is the routed input

The round's repair worked on the extracted route: setup from -146.9 to -59.6 ps, hold met at both corners, 505
slew pins down to 13. Its detailed route did not: with the untouched nets' wires kept, it stood at 15,812
markers from its fifth pass to its tenth (7,101 shorts, 5,364 end-of-line keep-outs, 1,422 spacing), so the
stage kept round 0 and the final layout is the detailed route's. The ECO stage now takes up every signal wire
after the incremental global route and routes again from the guides (commit ``788da25``), which ``signoff help
closing`` reports as clean within 7 ps of slack on another block.

Run 013b: the ECO stage with a full detailed route
--------------------------------------------------

Run 013b is a second clone, at commit ``788da25``, whose build folder (``build_rel013b``) holds copies of run
013's files up to the detailed route. The stages hash their inputs, and ``make signoff THREADS=8`` there redid
the ECO stage and everything after it, since only the ECO stage's script had changed. Every stage up to the
detailed route is run 013's.

::

    eco: round 1, 1696 cells new or changed, 4868 nets touched, 3806 of them unrouted first, then the wires of
         all 59742 routed nets taken up
    eco: round 1 steps (min), design rules 0.5, threshold swaps 0.6, setup 0.8, hold 0.3, placement 0.1,
         global route 0.0, detailed route 40.5, extraction 1.5
    eco: round 1, setup wns -50.3 tns -774.0 ps at SS, hold wns 16.7 ps at SS and 4.0 ps at FF, 4 slew 0 cap
         0 fanout violations, 678 cells added, 0 router markers, 58 misses, 44.2 min
    final: func at SS (extracted), setup wns -50.3 tns -774.0 ps, hold wns 16.7 tns 0.0 ps
    final: func at FF (extracted), setup wns 50.0 tns 0.0 ps, hold wns 4.0 tns 0.0 ps

The full detailed route reached no markers in 40.5 minutes at 12 threads, and the round's repair held through it:
setup -50.3 ps where round 1 of run 013 read -59.6 ps on its own wires, hold met at SS and FF, 4 slew pins.

Sign-off of run 013b
--------------------

::

    FAIL  electrical   slew/func/SS: 4 pins over; worst _54122_/A1 0.3471 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.050252 ns, u_window.input_kind[9] to
                       u_window.gen_entry[22].locator[19]; 54 of 28523 endpoints miss, by 0.774 ns in all
    OPEN  clocks       slew/func/TT: 107.63 ps (at most 60), u_window.gen_entry[22].locator[11]/CLK; 6 of 13331
    PASS  ir           VDD 1.1087 %, VSS 1.0871 %, VDD_SENSOR 0.49057 % (at most 2)
    PASS  routing      6 of 6 items passed
    FAIL  record       hold_slack_ns 0.004002, setup_slack_ns -0.050252, wire_length_um 7.2099e+05 against
                       run 006's record
    SIGNOFF FAIL clutha_hle (not signed off): 24 passed; failed: slack, electrical, record; open: clocks;
                 not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS scan_shift 16 chains flushed
    PASS four_state no unknown control output in 400 cycles after reset
    PASS floorplan  SLVT 6.1% of 63449 cells (at most 32%)
    PASS clock_report clk  insertion min 331.3 max 453.4 mean 378.7 ps skew 122.2 ps slew 111.9 ps
                      port registers 303 within 41.4 ps of the mean (SS, extracted)
    PASS clock_report axi_clk  insertion min 362.7 max 369.8 mean 366.4 ps skew 7.1 ps
    model_check: PASS at SS, TT and FF, six arcs each within 0.8 ps

The slack and electrical items also failed on the pending rows of run 012b under which nothing fails any more
(hold at every corner, slew at TT and FF); those rows are removed. Lock reads N/A because a clone has no lock
folder beside it. The record item failed on run 006's figures, and ``runs/signoff.csv`` was then written from a
``signoff run --only slack,routing,power,placement,constrained,exceptions,size --record`` on the same build
folder.

==============================  =====================  =====================
extracted, SS unless named      run 012b               run 013b
==============================  =====================  =====================
setup WNS                       -119.9 ps              -50.3 ps
setup endpoints, TNS            225, -5.06 ns          54, -0.77 ns
hold at SS, TT, FF              -4.2, -2.1, -15.7 ps   +16.7, +9.3, +4.0 ps
slew pins over 320 ps           422                    4
``clk`` mean, skew              481.1, 174.7 ps        378.7, 122.2 ps
port registers from the mean    38.2 ps                41.4 ps
wire length                     729,920 um             720,991 um
==============================  =====================  =====================

Open
----

- Setup: the window's broadcast nets. Run 013's global-route stage read -27.5 ps after its repair and -139.0 ps
  after legalizing it, and the router leaves the long nets on M2 and M3 with M7 at 4.5% use. A next run should
  keep the router's timing-driven layer assignment for the incremental route that follows the repair only (the
  variant above had it for the first route alone), or repair again on the legalized route.
- The ``clk`` skew of 122.2 ps comes with the late end in the channels. The plan's 60 ps and 300 ps are not met.
- Six clock pins at 107.63 ps at TT, on one leaf of the window's entry 22.
- Four slew pins at 347.1 ps at SS, left after the one ECO round.
- Release: no single ``make signoff`` from a clean checkout of one commit has run the current flow to its end.

The sensor's interface was timed on run 013b's final netlist and SPEF with sign-off's loading, one corner a
session, by a script outside the repository. Every arc meets: configuration setup 592.8 ps (SS) and 733.1 ps
(FF), hold 24.9 ps (SS) and 5.0 ps (FF) at ``configuration[8]``; code outputs setup 570.2 and 732.3 ps, hold
158.6 and 73.9 ps. The FF figures rest on the sensor's assumed FF view. The same timing logs warn that
``u_sensor/alarm`` is no valid start point (STA-1554). This was first read as the SDC's 300 ps bound on the alarm
net not being applied in sign-off; sign-off's own reports show that it is applied: the path from
``u_sensor/alarm`` to the alarm capture flop's ``SETN`` is timed under the bound with 211.1 ps (SS), 235.3 ps (TT)
and 250.6 ps (FF) of slack in the release run, and no removal check from the alarm is reported.

Release bars
------------

``signoff run signoff/clutha_hle.toml --release`` on run 013b's build folder, run in the clone after
``runs/signoff.csv`` had been written there:

::

    PASS  record       20 of 20 items passed
    FAIL  clocks       slew/func/TT: 107.63 ps (at most 60); 6 of 13331 pins over
    SIGNOFF FAIL clutha_hle (not signed off): 25 passed; failed: slack, clocks, electrical;
                 not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars the pending rows count as failures, so the clock-pin slew fails with the setup and slew
misses. Lock is not applicable in a clone with no lock folder beside it.
