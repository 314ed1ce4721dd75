Run 019: a flow that repeats, spare cells and block files
=========================================================

Release 1.0 did not repeat
--------------------------

A second ``make signoff THREADS=8`` from a clean clone of commit ``b196185`` (release 1.0) gave run 018's
figures to the digit up to the tree stage, and differed from the first global route on:

=================================================  ===========================  ==================================
stage, SS unless named                             run 018                      rebuild of ``b196185``
=================================================  ===========================  ==================================
placement                                          +14.3 ps, 55,051 cells       the same
tree stage                                         -4.8 ps, hold +21.5 ps,      the same
                                                   FF hold +8.9 ps
first global route, before repair                  -26.1 ps, hold +17.7 ps      -27.5 ps, hold +19.5 ps
end of the global-route stage                      -0.9 ps                      -17.7 ps, TNS -70.2 ps
ECO round 1                                        +12.6 ps, 0 misses           +2.4 ps, 21 misses, 20 markers
=================================================  ===========================  ==================================

The same commit was built again on this machine through the tree stage (``build_main`` under the cache folder,
8 threads). Its tree stage gave run 018's figures to the digit once more, and three global-route stages were
then run from that one tree database at 6 threads, two of them as the flow runs and one with address-space
randomization off (``setarch -R``). A probe copy of the stage wrote the DEF after every step and hashed it:

======================  ====================  =========
step                    hash (first 16)       runs equal
======================  ====================  =========
tree database           ``b2a981bbd636cc71``  3 of 3
pin access              ``b2a981bbd636cc71``  3 of 3
first global route      ``1d40dd20a1074a02``  3 of 3
(its guides)            ``c356efe86538fea7``  3 of 3
design-rule repair      ``10b80f4090b03803``  3 of 3
setup repair            ``9f07d2cefd22af96``  3 of 3
hold repair             ``9a9e9d4e1c6ea1a7``  3 of 3
legalized, end          ``c9eadca331275c08``  3 of 3
======================  ====================  =========

All three ended at -17.7 ps and TNS -70.2 ps, the rebuild's figures, so the global-route stage repeats exactly
from one tree, and the rebuild's tree was this one, not run 018's. The two trees had the same figures, so they
differed below what the stage reports.

The placement and tree stages were then run twice on the same inputs (the block-file move below, and the
unmoved flow again). The DEFs differ only in the orientation of three cells after placement and two after the
tree stage, and the logs only in the count of mirrored cells (25,519 against 25,518) and the HPWL after it.
``optimize_mirroring``, the last placement command of both stages, is the one step that did not repeat. Run in a
fresh session on one database, it gave the same DEF four times, at 1 and at 8 threads. The likely cause, not
proven, is that late in a long session its choices follow the order of objects in memory, which the threaded
steps before it leave different from run to run. The global route follows every pin, so two or three mirrored cells are enough to move a route and every
repair after it.

The flow now mirrors at the start of the next session: the tree stage mirrors the placed database right after
reading it, and the global-route stage the tree's. Neither the placement nor the tree stage mirrors at its end.
Run 019's two copies (below) test this.

The rebuild's worst path at the end of the global-route stage was inside bank 5: ``capture_fingerprint[5]`` to
``result_locator[8]``, with two balance buffers on the launching branch (+56 ps), the capturing register clocked
60 ps earlier from another branch of the tree, and a 122 ps HB4xp67 hold cell on the setup-critical input of the
result's OAI21. On this machine's copy, setup repair took the stage to +10.2 ps, hold repair to +0.9 ps and
legalizing the repair's cells to -17.7 ps. Hold repair in the tree and global-route stages now keeps 20 ps of
setup slack on the pins it delays (``-setup_margin``, and the same margin for the branch repair), and the
global-route stage's setup repair aims at 30 ps, which covers the 18.6 ps that legalization cost. Putting one
bank's registers on one sub-tree was not tried.

Block files
-----------

The block's placement channel work, its clock-tree plan, the tree stage's margins, the global-route setup margin,
the detailed-route pass limit and the ECO margins, limits and rounds moved out of the generic stages into
``flow/clutha_hle/place.tcl``, ``clock.tcl``, ``route.tcl`` and ``eco.tcl``. The stages read the block only
through these files, and each stage's stamp hashes the block file it reads. Placement and the tree stage were
run on the moved flow from the baseline's synthesis and floorplan at 8 threads (``h3`` under the cache folder),
and the tree stage again on the baseline's placed database:

==========================================  ==========================================  ==================
item                                        baseline, unmoved flow                      moved flow
==========================================  ==========================================  ==================
placement figures                           +14.3 ps, TNS 0, 55,051 cells, 54.8%        the same
bank cells moved into their channels        1,060                                       1,060
placement report, scan chains               \                                           identical
placement DEF                               \                                           3 orientations
tree stage, all 38 ``cts:`` lines           -4.8 ps, hold +21.5 ps, FF hold +8.9 ps     identical
tree report                                 \                                           identical
tree DEF                                    \                                           2 orientations
==========================================  ==========================================  ==================

The orientations are the mirroring above: a second run of the unmoved placement differed from the baseline in
three orientations as well. These are run 018's placement and tree figures.

Spare cells
-----------

The plan's section on spare cells gives the mix, the clusters and how a spare flop is clocked. The placement
stage places them right after reading the floorplan, ahead of the channel blockages, on free sites next to each
cluster's centre, and writes their record (``3_place_spares.csv``). Three faults came out of the first tries and
are fixed: the flops' clock pins are of clock type and were skipped when the pins were joined, the scan stitcher
took the spare flops for chain members, and ``global_connect`` passes over dont_touch cells, so the supplies are
joined before the gates and ties are marked. The floorplan check now keeps spare flops out of the chain count
and fails on a spare flop found in a chain.

``make check-spares`` on run 019's placed database::

    check_spares: PASS, 992 spares (123.2 um2) as placed, fixed, outputs open, inputs tied

``make check-spares-test`` moves one spare by a site and joins another's output to ``req_ready``, and the check
fails on both::

    check_spares: FAIL spare_north0_5_NAND2xp5 stands at 19.656 143.370 MX, listed at 19.602 143.370 MX
    check_spares: FAIL spare_north0_13_INVx1/Y is connected to req_ready

Before its clock pins were joined, the check also failed every one of the 160 spare flops of a trial database
(``CLK is not on a clock net``).

Run 019
-------

Run 019 is ``make signoff THREADS=8`` on commit ``80e780b`` in a worktree of its own (``wt_019a``, build folder
``build_019a`` under the cache folder), with the synthesis and floorplan of ``build_main`` copied in, since their
inputs had not changed. A second copy (``wt_019b``, ``build_019b``) ran the same commit through the global-route
stage. The two copies' DEFs were equal after placement (``8c21892bcdf4bfa6``), after the tree stage
(``5b91b697319ebb80``) and after the global-route stage (``3bea516e250af28e``), and so were their reports.

================================  ==========================  ============================  ==========================
stage, SS unless named            run 018                     rebuild of ``b196185``        run 019
================================  ==========================  ============================  ==========================
placement                         +14.3 ps, 55,051 cells      the same                      -24.7 ps, TNS -151.5 ps,
                                                                                            56,034 cells, 55.1%
tree stage before repair          -47.0 ps                    -47.0 ps (this machine)       -82.2 ps
tree stage                        -4.8 ps, hold +21.5 ps,     the same                      -14.4 ps, hold +16.5 ps,
                                  FF hold +8.9 ps                                           FF hold +11.7 ps
first global route                -26.1 ps, hold +17.7 ps     -27.5 ps, hold +19.5 ps       -31.0 ps, hold +7.1 ps
end of the global-route stage     -0.9 ps, FF hold +5.2 ps    -17.7 ps, TNS -70.2 ps        +11.5 ps, hold +12.2 ps,
                                                                                            FF hold +0.8 ps
detailed route                    1 marker                    14 markers                    107 markers
ECO round 0 (extracted)           -5.8 ps, FF hold -19.7 ps,  -3.3 ps, FF hold -11.6 ps,    -21.0 ps, FF hold -17.4 ps,
                                  49 misses                   88 misses                     134 misses
ECO round 1                       +12.6 ps, FF hold +3.9 ps,  +2.4 ps, FF hold -2.4 ps,     -4.3 ps, hold +12.1 ps,
                                  0 misses, 54.3 min          21 misses, 105.3 min          FF hold +5.3 ps, 2 slew,
                                                                                            156 markers, 62.5 min
================================  ==========================  ============================  ==========================

The spares cost the placement 39 ps. The worst placed path runs from a window entry's ``complete`` flop in the
east band to ``u_resolver.result_word``, down a buffered net to channel 1 (x = 124, y = 7 um) and back up
through the sensor gap to the east band. The tree stage could not repair it (-14.1 ps after setup repair), and
its launching branch carries three balance buffers (+80 ps) while the capturing resolver register hangs from
another major branch 83 ps earlier. The global-route stage, with its new margin, took it to +11.5 ps. The
extracted route read -21.0 ps on the same kind of path, a window entry to ``result_word[1]`` through a weak
AND4x1 on a 14 fF wire.

All 107 router markers lie in one box of 5.6 x 8.7 um at the mouth of channel 1 (x = 121.3 to 126.9 um,
y = 127.6 to 136.3 um), none within 3 um of a spare: shorts and end-of-line spacing on M2 to M7, still falling
when the pass limit of ten stopped the router (193 after the ninth pass, 107 after the tenth). The detailed
route took 62 minutes at 12 threads.

The ECO round repaired the timing: 322 cells added, setup -4.3 ps at SS on one endpoint, hold +12.1 ps at SS
and +5.3 ps at FF, two slew pins. Its detailed route, from every wire taken up, went 28,051, 5,016, 3,536, 716,
456, 416, 407, 386, 352, 230 and 156 markers over its passes and stopped at the limit of ten, with all 156 in one
box at the same channel mouth (x = 122.5 to 127.0 um, y = 126.6 to 138.5 um), at the corner of bank 3's tag
macro. 159 misses against 134 before the round, so the stage kept the routed input. The run was stopped there,
before the final stage, to land.

What the next run takes up: the congestion at channel 1's mouth (the congestion map there, and the pass limit of
ten, under which both routes were still falling), and the window-to-resolver paths, whose launch and capture
registers stand in the east band but hang from different major branches of the tree, with the balance buffers on
the launching side.

Not done
--------

- The incremental detailed route of an ECO round (run 013: 15,812 markers with the untouched nets' wires kept)
  was not investigated. No routed database was free for an experiment beside run 019's own detailed routes,
  which need about 30 GB each.
- Putting one bank's registers on one sub-tree was not tried.
- The hand-off check ran on stand-in final files made from a tree database, not on a routed block.
- Release 1.1's release run was not made.
