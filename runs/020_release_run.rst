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
