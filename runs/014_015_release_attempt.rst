Runs 014 and 015: the release attempt, and probes of the tree and the global-route stage
========================================================================================

Run 014
-------

Run 014 is one ``make signoff THREADS=8`` from a clean clone of commit ``b65a6cb`` with ``build/`` a link to an
empty folder (``build_rel014`` under the cache folder), begun as the release run of release 1.0. It was stopped
after its global-route stage, because that stage ended 74 ps worse than run 013's on the same inputs, and the
run would have ended well behind run 013b.

Synthesis and floorplan are the same as run 013's, byte for byte. The placement stage's log is the same as run
013's up to the detailed placer's mirroring, which turned 25,520 cells against run 013's 25,518 (HPWL 512,088.0
against 512,087.6 um); the placed databases differ from there on. The tree stage then gave the same figures to
0.1 ps (setup -8.4 ps, hold +14.4 ps at SS after repair), but the router's pin access and global route did not:

::

    run 013: M2 resources 1212454, 13 extra iterations, wire length 848,048 um
    run 014: M2 resources 1212457, 12 extra iterations

    run 013: route: setup repaired at SS, setup wns -27.5 tns -55.7 ps
    run 014: route: setup repaired at SS, setup wns -154.9 tns -12395.4 ps
    run 014: route: hold repaired at SS, setup wns -212.5 tns -29360.6 ps, hold wns 16.1 tns 0.0 ps
    run 014: route: global route repaired at SS, setup wns -213.4 tns -30323.3 ps, hold wns 16.1 tns 0.0 ps

So the flow does not repeat exactly at a fixed thread count: the placement stage is not bit-stable, and the
global-route stage's setup repair turns a difference of two mirrored cells into 127 ps (-27.5 against -154.9
ps). The figure that stage reaches is therefore not a property of the flow's settings alone, and a change judged
at that stage needs a margin beyond that spread.

Run 014's worst path after the stage (``5_1_grt_report.txt``) runs from ``u_window.input_kind[5]`` to
``u_window.gen_entry[0].locator[3]``. Two nets carry 420 ps of it: ``place12190`` (a ``BUFx12f`` on 34.8 fF) to
``_63193_`` in 142.8 ps, and ``place8283`` (a ``BUFx6f`` on 44.8 fF, 10 loads) to ``_71758_`` in 277.1 ps. The
same kind of net set run 013's worst path (``net9275``, 223 ps) and run 013b's after the ECO round.

Second repair in a session of its own (probe on run 013's global route)
-----------------------------------------------------------------------

Run 013's variant that repaired a second time in the same session stopped on EST-0104 (inconsistent parasitics
state). The probe reads run 013's ``5_1_grt.odb`` in a new session, routes it globally again, and repairs design
rules, setup and hold on that route before legalizing and routing the new cells (``flow/stages/grt_repair.tcl``
in a worktree, not committed):

::

    route: second pass start at SS, setup wns -153.3 tns -18947.2 ps, hold wns -4.8 tns -4.8 ps
    route: second pass design rules at SS, setup wns -119.5 tns -13984.7 ps
    route: second pass hold at SS, setup wns -41.2 tns -338.3 ps, hold wns 18.1 tns 0.0 ps
    route: second pass legalized at SS, setup wns -151.9 tns -4444.1 ps, hold wns 18.1 tns 0.0 ps

The second repair reached -41.2 ps, and legalizing its cells lost it again (TNS -8.4 ns before the pass, -4.4
ns after). The worst path after it ends in the same way: ``wire19329``, a design-rule buffer, drives 53.7 fF to
eight loads at x = 152 to 160 um, y = 16 to 22 um, below the sensor, from (209.2, 72.1) um in the channel east
of bank 4's locator macro (x = 178.1 to 194.8 um), and its net costs 248 ps of wire to ``_74729_``. Its guides
run 123 um on M5 and 64 um on M6 over the macro. A second pass of the same repair does not close the stage:
each legalization moves the new buffers (19 um at most) off the places the repair chose for them, and the nets
that cross a macro are then routed again.

Tree probes on run 013's placement
----------------------------------

Run 013b's six clock pins over 60 ps at TT sit on ``clknet_leaf_419_clk_regs``. Its ten registers lie in two
channels, five at x = 171 to 175 um and five at x = 199 to 200 um, on either side of bank 4's locator macro; the
tree builder clusters registers up to 50 um across, without regard to the macros, and the buffer stands at
(174.8, 61.3) um, 43.8 um from the farthest register. Thirteen leaves reach a register over 30 um away (probe of
``4_cts.odb``). Four settings were tried on run 013's placement, each to the end of the tree stage:

==============================================  ===============  =====================  ========  ======
probe                                           leaves, reach    registers (SS)         setup     hold
==============================================  ===============  =====================  ========  ======
run 013 as built                                544, 48.5 um     352.7 to 422.5 ps      -8.4 ps   +14.4
sink clusters at most 30 um across              350, 42.7 um     347.7 to 419.5 ps      -28.9 ps  +13.7
clusters of at most 12 sinks and 25 um          not measured     395.5 to 469.1 ps      stopped   stopped
leaf buffer to the middle of its registers      544, 48.5 um     352.5 to 422.5 ps      -8.9 ps   +14.4
leaf split at the widest gap between its sinks  556, 31.2 um     352.7 to 433.8 ps      -4.8 ps   +21.5
==============================================  ===============  =====================  ========  ======

Reach is the farthest register from its leaf buffer over all register leaves. A cap on the cluster size gave
fewer, larger leaves; a smaller cluster made the tree 40 ps later. Moving the buffer to the middle of its
registers did not help the leaves that straddle a macro, since the middle lies on the macro and the legalizer
puts the buffer back in one channel. The split gives the far part of such a leaf a buffer of its own, of the
same cell and fed from the same net, at the middle of its registers: 38 leaves were split, the register leaves
reach 31.2 um at most, and the stage ends with better setup and hold. The registers spread 11 ps more. The tree
stage now splits leaves (``flow/stages/cts.tcl``); its effect on the routed clock-pin slew is not measured yet.

Run 015: wires bounded to 100 um in design-rule repair (trial, not committed to the flow)
----------------------------------------------------------------------------------------

Run 015 starts from run 014's synthesis and floorplan, with the leaf split in the tree stage and
``repair_design -max_wire_length 100`` at placement, global route and ECO (the resizer's own bound on the
platform's wire RC is 151 um; it warns, RSZ-0065, that a shorter bound adds wire delay on its model). The trial
lives on a branch of its own (``e1``); its only change against this commit is that bound, one variable in the
design setup and its use in the three ``repair_design`` calls.

::

    place: wns 23.0 ps, tns 0.0 ps, 55601 cells, utilization 55.1%          (run 013: +14.3 ps, 55,051 cells)
    cts: after repair at SS, setup wns -2.9 tns -5.4 ps, hold wns 7.8 tns 0.0 ps   (run 013: -8.4 ps, +14.4 ps)
    route: global route at SS, setup wns -214.9 tns -34482.2 ps, hold wns -50.7 tns -905.8 ps
    repair_design: 1483 buffers, 1052 nets repaired
    route: setup repaired at SS, setup wns 10.1 tns 0.0 ps, hold wns -50.7 tns -919.2 ps

Setup repair on global-route parasitics met every endpoint (+10.1 ps, run 013: -27.5 ps, run 014: -154.9 ps).
The hold repair that follows lost it all:

::

    repair_timing -hold: -76.8 ps at FF to -2.0 ps, 12 buffers, 4 cells resized,
                         then a legalization of all 63,560 cells
    hold_branches: passes 1 to 4, 222, 61, 41 and 43 cells added, none without setup room
    route: hold repaired at SS, setup wns -164.0 tns -9718.0 ps, hold wns 15.7 tns 0.0 ps
    route: global route repaired at SS, setup wns -164.1 tns -9805.1 ps, hold wns 15.7 tns 0.0 ps
    route: global route repaired at FF, setup wns 47.3 tns 0.0 ps, hold wns -28.1 tns -321.1 ps

The resizer's hold repair legalizes the placement itself, so the 1,483 design-rule buffers and the setup
repair's changes are legalized inside it, and the loss that run 013 took at the stage's own legalization (-27.5
to -139.0 ps) comes here instead. The worst path after the stage (``5_1_grt_report.txt`` in ``build_e1``) starts
at ``gen_bank[2].u_bank.read_select[5]``, an ``SDFHx2_ASAP7_75t_R`` that drives 17 loads (36.3 fF) at 254.5 ps of
slew, through a ``NAND2x1`` on 37.0 fF at 490.6 ps, into the tag macro's ``ce_in``: -164.1 ps. Those slews are
over the limit, so design-rule repair did not hold through the hold repair either. The 100 um bound is not kept:
it did not improve the stage's end (-164.1 ps against run 013's -139.0 and run 014's -213.4 ps), and it added
550 cells at placement.

The control, with the same tree and no wire bound (``build_e2``), read -209.0 ps after its first global route and
-169.7 ps after setup repair. Its attempt at a region for the window's cells had no effect: a region with no
group is not seen by the placer, which logged only its top-level region, and the placement stage's figures are
run 013's to the digit (+14.3 ps, 55,051 cells). Its tree stage ended with setup -4.8 ps and hold +21.5 ps, as
in the probe on run 013's placement.

What the three runs show
------------------------

Over runs 013, 014 and 015 the global-route stage's repair reaches -27.5, -154.9 and +10.1 ps, and every run
loses 110 ps or more when the repair's cells are legalized. The repair places buffers on the Steiner trees of
nets that cross the bank macros, so many land over a macro; legalization moves them off it, into the nearest
channel, up to 19 um, and the nets are routed again from there. Run 016 gave the window's 1,978 cells a region over the east band, with a group, and the global placer then
placed them in it (window region 5,736 um2). The placement stage's legalization stopped (DPL-0036) with 163
cells it could not place, none of them the window's: the reorder unit's capture flops, the result port's
output buffers, scan-enable buffers and design-rule buffers, which the global placer had left in the band. The
same happened with the region marked as suggested instead of inclusive (run 016b). The band's room outside the
window is therefore the next thing to read, before the region is judged at the global-route stage. The other
trial is a legalization after each repair step, so that each step sees the positions of the last.
