Run 020: the release run of release 1.1
=======================================

Run 020 is ``make signoff THREADS=8`` from a clean clone of commit ``8985136`` with ``build/`` a link to an empty
folder (``build_rel020`` under the cache folder). Against run 019 (commit ``80e780b``) it changes only two block
files: the detailed-route pass cap is 20 in the route stage and in the ECO rounds, and the ECO rounds repair setup
to 15 ps above zero on the extracted route (run 019: 5 ps).

- Run 019's detailed route stopped at its tenth pass with its markers still falling (230, 193, 107), all in one
  box at the mouth of channel 1, and those late passes took about 3 minutes each. Its ECO round's route did the
  same (352, 230, 156).
- Run 019's ECO round repaired setup to 5 ps on the extracted route and read -4.3 ps once every net had been
  routed again: 9 ps of spread, which the new margin covers.

Placement, tree and global route
--------------------------------

Synthesis, floorplan and placement wrote the same files as run 019 byte for byte (netlist, floorplan and placed
databases, placement report, scan chains, spare record). The tree and global-route databases differ in their
bytes but not in their DEFs, which equal run 019's two copies (tree ``5b91b697319ebb80``, global route
``3bea516e250af28e``, first 16 digits of SHA-256), and the stage reports are identical. So three runs from the
committed files, two of them from an empty build folder, gave one global-route database.

::

    place: wns -24.7 ps, tns -151.5 ps, 56034 cells, utilization 55.1%
    cts: after repair at SS, setup wns -14.4 tns -52.7 ps, hold wns 16.5 tns 0.0 ps
    cts: after repair at FF, setup wns 54.9 tns 0.0 ps, hold wns 11.7 tns 0.0 ps
    route: global route repaired at SS, setup wns 11.5 tns 0.0 ps, hold wns 12.2 tns 0.0 ps
    route: global route repaired at FF, setup wns 52.0 tns 0.0 ps, hold wns 0.8 tns 0.0 ps

The global-route stage took 19 minutes, against run 019's 29, with the machine otherwise loaded only by the probe
below.

Probe: an ECO round that keeps the untouched wires
--------------------------------------------------

Run 013's ECO round unrouted only the nets that repair touched, and its detailed route stood at 15,812 markers
from its fifth pass to its tenth (shorts and end-of-line keep-outs), so the ECO stage since takes up every wire.
The suspected cause was the untouched nets' wires lying over the pins of the cells that the round added or
resized. A probe (``E2`` under the cache folder, a copy of the ECO stage outside the repository) ran one round on
run 019's routed database with the flow of commit ``8985136`` and one change: after the incremental global route,
it unrouted only the touched nets and every other net with an M1 or M2 wire, or a V1 or V2 via, over a new or
changed cell (0.1 um around its outline), and kept the rest.

- The repair was the same as run 019's (605 cells new or changed, 2,297 nets touched). 1,221 more nets lay over
  the changed cells; finding them took 0.1 minute. So 3,145 of about 61,300 nets were routed again.
- The detailed route went 10,644, 1,358, 967, 377, 319, 299, 299, 280, 239, 144, 108, 22, 17, 17, 7, 7, 7, 7 and
  7 markers over its passes (run 013: 15,812 from the fifth pass on). It took about an hour at 12 threads, as
  long as a route from no wires: the router still visits the whole die in its first passes.
- The probe was killed by the kernel's out-of-memory handler in its last pass (34.9 GB resident), when run 020's
  detailed route started beside it. No layout, marker list or extracted timing came from it.

So keeping the untouched wires does route, once the wires over changed cells are taken up too, but it saved no
time on this block, and it left 7 markers after 19 passes. The ECO stage keeps taking up every wire.

Detailed route
--------------

The detailed route went as run 019's for its first eleven passes (27,582 to 107 markers) and on to 63, 61, 51,
51, 26, 26, 26, 15, 8 and 8 in passes 11 to 20: 8 markers at the cap, in 80 minutes at 12 threads.

::

    Metal Spacing  VDD, scan_enable_chain7_group8_net   x 121.305  y 131.506   M3
    Metal Spacing  _01109_, bank 3's tag macro           x 126.899  y 127.536   M4
    Metal Spacing  net11538, VDD                         x 126.705  y 133.633   M3
    Metal Spacing  VSS, scan_enable_chain7_group8_net   x 124.686  y 134.983   M3
    Metal Spacing  VDD, scan_enable_chain7_group8_net   x 124.595  y 134.173   M3
    Metal Spacing  _00091_, VDD                          x 124.498  y 134.202   M4
    Metal Spacing  _04582_, VDD                          x 126.705  y 136.333   M3
    Short          net12757, VDD                         x 124.505  y 133.633   M3

All eight stand at channel 1's mouth, and seven of them against a supply's M3 or M4 shape. Those shapes are the
landings of the via stacks that join the M2 rails to the M5 straps: at x = 121.26 and 126.66 um two regular VDD
straps, and at x = 124.49 to 124.80 um the VDD and VSS row-end straps of the rows that end at channel 1's east
edge (x = 124.902 um). The row-end straps serve the rail ends beside the macros, up to the bank row's top row
(y = 130.41 um), but the power grid runs them the whole height of the core, so from there up they drop a via stack
on every rail of the north band. At the mouth that band holds the densest cells of the die: 6 um wide windows
over y = 128.4 to 142 um hold 70.3% cell area at x = 120 um after placement and 76.9% after the global-route
stage, against at most 54% and 48% elsewhere along the bank row's top. 719 nets have global-route guides through
the 6 x 10 um box at the corner of bank 3's tag macro.

::

    route: detailed route (placement estimates) at SS, setup wns -37.3 tns -1419.4 ps, hold wns -26.1 tns -163.7 ps
    eco: round 0 (5_route.odb), setup wns -21.0 tns -45.1 ps at SS, hold wns -9.9 ps at SS and -18.1 ps at FF,
         8 slew 0 cap 0 fanout violations, 0 cells added, 8 router markers, 36 misses, 1.7 min

ECO stage
---------

::

    eco: round 1, 612 cells new or changed, 2326 nets touched, 1955 of them unrouted first, then the wires of
         all 61298 routed nets taken up
    eco: round 1 steps (min), design rules 0.4, threshold swaps 0.6, setup 0.0, hold 0.3, placement 0.1,
         global route 0.0, detailed route 91.0, extraction 1.6
    eco: round 1, setup wns -3.2 tns -3.2 ps at SS, hold wns 13.2 ps at SS and 7.0 ps at FF, 2 slew 0 cap
         0 fanout violations, 323 cells added, 2 router markers, 5 misses, 93.9 min

The round's detailed route went 27,955, 5,014, 3,517, 602, 391, 348, 292, 285, 239, 189, 157, 60, 48, 48, 8, 7,
22, 22, 19, 2 and 2 markers over its 21 passes. Against run 019's round, the new pass cap and setup margin took
the misses from 159 to 5:

- Two markers, again at channel 1's mouth and again against supply via landings: a signal beside the regular VDD
  strap at x = 126.705 um (y = 133.1 um), and ``scan_enable_chain7_group8_net`` beside the VSS row-end strap at
  x = 124.74 um (y = 135.0 um).
- One setup endpoint at -3.2 ps: a window entry's ``complete`` (entry 23) to the resolver, whose launching branch
  carries the three balance buffers (``clock_delay0`` to ``2``, 80 ps), through weak gates on long wires
  (an OA222x2 into 14.4 fF, 112.6 ps, and an AND4x1 into 14.1 fF, 79.6 ps).
- Two clock pins over the 320 ps slew limit: the inputs of ``clkbuf_leaf_421_clk_regs`` (321.4 ps) and
  ``clkbuf_leaf_419_clk_regs`` (320.5 ps). Both hang on ``clknet_6_33__leaf_clk_regs``, which one BUFx16f at
  x = 201.3, y = 130.1 um drives down two columns of leaf buffers 40 um apart (x = 165 and 204 um, y = 5 to 34
  um): nine BUFx16f inputs at the end of a net over 100 um long. Run 019's round had the same two pins at 321.2
  and 320.4 ps. Repair leaves clock nets alone, so a second round could not take them.

Run 020 was stopped at the start of its second round. The second round would have routed every net once
more (91 minutes) and could not have removed the two clock-pin slews, so no final stage, sign-off or release bars
ran on run 020, and release 1.1 is not signed off. The machine went to the probe below instead.

Probe: row-end straps that end above their rows
-----------------------------------------------

Nine of the ten markers left at the mouth by run 020's two routes lie on the M3 or M4 landings of supply via
stacks, five of them on the row-end straps that serve channel 1's east rail ends and run on up the north band.
A probe branch (``probe-row-end-straps``, commit ``0a6fac8``) ends each row-end strap, and removes its vias, one
rail above the last row that ends beside it (y = 130.61 um at the bank row): 17 straps shortened and 4,649 via
shapes removed above them. It was built from run 020's synthesis at 4 threads (``build_pdn`` under the cache
folder, ``make route``):

==========================  =============================  =============================
item                        run 020                        probe
==========================  =============================  =============================
own IR check, placement     VDD 1.09%, VSS 1.03%           VDD 1.10%, VSS 1.05%
placement                   -24.7 ps, TNS -151.5 ps        the same (identical report)
tree stage                  -14.4 ps, hold +16.5 ps,       the same
                            FF hold +11.7 ps
first global route          -31.0 ps                       -44.3 ps
end of global-route stage   +11.5 ps, hold +12.2 ps,       +2.2 ps, hold +21.9 ps,
                            FF hold +0.8 ps                FF hold +8.5 ps
guides through the corner   719 nets                       726 nets
detailed route (20 passes)  8 markers                      1 marker
placement-estimate timing   not read                       -37.2 ps, TNS -1,387.3 ps;
after the detailed route                                   FF hold -111.8 ps
==========================  =============================  =============================

The probe's detailed route ran at 12 threads (``make route``) and went 27,347, 4,982, 3,638, 923, 523, 385,
317, 276, 221, 51, 27 and 23 markers over its first twelve passes, then stood at 1 marker from pass 13 to pass 20
(run 020's route at the same passes: 107, 63, and so on down to 8). No marker is left on a row-end strap. The one
marker is a signal beside the regular VDD strap at x = 126.705 um, y = 133.6 um (M3), at the same mouth: the
regular straps at x = 121.26 and 126.66 um keep their via stacks there, and the probe leaves them. The timing
after the detailed route is read with placement estimates only, as in every route stage; the extracted figures
are those of the ECO stage (run 021's record). The change went into the flow at commit ``55ae252``.

A first probe (``build_mouth`` under the cache folder, not kept in any branch) put a partial blockage at 40% over
the band 10 um above each channel's mouth during global placement. The densest window at channel 1's mouth fell
from 70.3 to 66.2% after placement and from 76.9 to 70.9% after the global-route stage, and the nets through the
corner box from 719 to 669. Placement read -9.1 ps and the tree stage +1.1 ps, but the global-route stage ended at
-33.3 ps (TNS -446.1 ps) once its hold cells were in, and the probe was not routed. It is not part of the flow.
