Run 023: the release run of release 1.2
=======================================

Run 023 is ``make signoff THREADS=8`` from a clean clone of commit ``3d1c3f7`` with ``build/`` a link to an empty
folder (``build_rel023`` under the cache folder). It was started first in the session and on its own, and no
other detailed route or sign-off ran beside it (E2). It built release 1.1's base from the committed files
through every stage, compared each stage with run 021, applied release 1.2's change and signed the changed block
off.

The first pass of ``make signoff`` ended without a verdict: the rule ran ``signoff run --release --record`` in one
call, and the sign-off command refuses that::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The rule now runs the complete sign-off with ``--record`` beside the own checks, the layer count, the model check
and the hand-off check, and the release bars after it (commit ``69da70a``, which changes only that rule). The
same clone was moved to ``69da70a`` and ``make signoff THREADS=8`` run again on the same build folder. Every stage
is redone only when the content of its inputs changes, and none had: the base stages, the change's synthesis, the
patch and the views were kept, and the second pass ran the stage-digest and fingerprint comparisons, release
1.1's abstract for the pin comparison (which has no stamp), the checks and the two sign-off runs. Run 023's
databases are therefore those of one build from an empty folder, at commit ``3d1c3f7``'s flow and change.

The base against run 021
------------------------

::

    place: wns -24.7 ps, tns -151.5 ps, 56034 cells, utilization 55.1%
    cts: after repair at SS, setup wns -14.4 tns -52.7 ps, hold wns 16.5 tns 0.0 ps
    cts: after repair at FF, setup wns 54.9 tns 0.0 ps, hold wns 11.7 tns 0.0 ps
    route: global route repaired at SS, setup wns 2.2 tns 0.0 ps, hold wns 21.9 tns 0.0 ps
    route: global route repaired at FF, setup wns 52.3 tns 0.0 ps, hold wns 8.5 tns 0.0 ps
    eco: round 0 (5_route.odb), setup wns -12.0 tns -12.0 ps at SS, hold wns 9.6 ps at SS and -15.2 ps at FF,
         3 slew 0 cap 0 fanout violations, 0 cells added, 1 router markers, 27 misses, 1.4 min
    eco: round 1, setup wns 10.8 tns 0.0 ps at SS, hold wns 9.8 ps at SS and -5.7 ps at FF, 0 slew 0 cap
         0 fanout violations, 226 cells added, 0 router markers, 2 misses, 53.9 min
    eco: round 2, setup wns 20.4 tns 0.0 ps at SS, hold wns 17.2 ps at SS and 8.9 ps at FF, 0 slew 0 cap
         0 fanout violations, 42 cells added, 0 router markers, 0 misses, 46.7 min
    eco: 5_eco.odb is round 2 with 0 misses, 102.0 min in all
    final: func at SS (extracted), setup wns 20.4 tns 0.0 ps, hold wns 17.2 tns 0.0 ps
    final: func at FF (extracted), setup wns 58.8 tns 0.0 ps, hold wns 2.2 tns 0.0 ps
    base-stages: 3_place.odb equal to run 021
    base-stages: 4_cts.odb equal to run 021
    base-stages: 5_1_grt.odb equal to run 021
    base-stages: 5_route.odb equal to run 021
    base-stages: 5_eco.odb equal to run 021
    base-stages: 6_final.odb equal to run 021
    layout_fingerprint: PASS, build/clutha_hle/6_final.odb equals eco/release_1_2/base_fingerprint.txt.gz
                        (184931 instances, 17 layers)

Synthesis gave run 021's netlist byte for byte. The detailed route went 27,347, 4,982, 3,638, 923, 523, 385, 317,
276, 221, 51, 27, 23 and then 1 marker to its twentieth pass, the ECO stage's round 1 route 26,999 down to 0 and
its round 2 route 27,273, 4,794, 3,422, 458, 267, 169, 147, 122, 72, 27, 14, 6, 6, 0: run 021's figures pass for
pass, with detailed routes of 51.1 and 44.6 minutes against 50.3 and 45.7. Every stage database has run 021's
digest, and the final database equals run 021's fingerprint, so release 1.2 sits on release 1.1's base layers
(E1). The final report's FF hold of +2.2 ps is release 1.1's frozen report order (README, Open); sign-off reads
the block below. From the first stage to the base's final database took about 3 hours 40 minutes.

The change
----------

``make patch`` applied ``eco/release_1_2/patch.csv`` (42 rows, ten spares of cluster ``north3`` and two moved
base-cell inputs, 24 nets touched) to the base's final database and routed the touched nets on M2 to M4 with
every other wire held:

::

    metal_eco: 42 patch rows, 24 nets touched: _03604_ _37690_ _37693_ _47887_ _47888_ alarm_clear_gated ...
    metal_eco_route: 63549 nets held with 1383317 shapes
    metal_eco_corners: 3 corner spacing misses, 1682 new shapes against 481527 near them
    make: 7_eco_route again, with keep-outs
    metal_eco_route: 3 corner keep-outs
    metal_eco_route: 0 DRC violations, 0 touched nets without a wire
    metal_eco_corners: 0 corner spacing misses, 1647 new shapes against 481527 near them

As in run 022, the first routing left three corner-to-corner spacings against held wires and the second, with
keep-outs, none. The changed block's DEF, netlist and SPEF equal run 022's (the SPEF but for its date line), so
run 022's development figures were made on this very layout.

::

    layout_fingerprint: 24 nets with changed wires: _03604_ _37690_ _37693_ _47887_ _47888_ alarm_clear_gated ...
    patch-layers: PASS, only touched nets changed

=====  =============  ===============
layer  shapes added   shapes removed
=====  =============  ===============
M2     180            94
M3     231            70
M4     84             10
V1     69             59
V2     278            107
V3     162            17
=====  =============  ===============

The changed paths, timed with the SPEF read ahead of the SDC against the ECO margins (setup 25 ps, hold 10 ps):

::

    eco: changed paths func at SS, setup worst 107.0 ps (_47887_, margin 25), hold worst 58.1 ps (net12472, margin 10)
    eco: changed paths func at TT, setup worst 372.4 ps (_47887_, margin 25), hold worst 36.4 ps (net12472, margin 10)
    eco: changed paths func at FF, setup worst 484.2 ps (net12778, margin 25), hold worst 20.8 ps (overflow_clear, margin 10)
    eco: changed paths shift at SS, setup worst 9164.0 ps (_47887_, margin 25), hold worst 58.1 ps (net12472, margin 10)
    eco: changed paths shift at FF, setup worst 9541.2 ps (net12778, margin 25), hold worst 20.8 ps (overflow_clear, margin 10)
    eco: func at SS, setup wns 17.2 tns 0.0 ps, hold wns 17.1 tns 0.0 ps
    eco: func at FF, setup wns 55.9 tns 0.0 ps, hold wns 8.5 tns 0.0 ps

The shift-mode figures of these reports leave the registers behind clock gates out (below, and README, Open).
The abstract's 274 pins equal release 1.1's abstract written from the base (``make patch-views``).

Sign-off
--------

The complete sign-off of the changed block (``signoff/clutha_hle_eco.toml``, with ``--record``) ran beside the
own checks, the layer count, the model check and the hand-off check:

::

    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  frozen       6 of 6 items passed        (base_layers, placement, clock_tree, pins, pin_order, outline: 0 changes)
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed        (560 of 560 lines, 259 of 259 branches)
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed        (26 of 30 and 18 of 20 caught)
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           3 of 3 items passed
    PASS  goals        9 of 9 items passed        (cells added, removed, resized, moved 0; nets rerouted 24)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=53890 ... wire_length_um=6.6806e+05 power_mw=160.65 period_ns=0.943
             setup_slack_ns=0.017212 hold_slack_ns=0.008513 timed_endpoints=57255 ...
    SIGNOFF PASS clutha_hle: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(The lines above leave out the other passing checks: size, structure, crossings, placement, macros, grid,
corners, parasitics, sdc, constrained, exceptions, design. Lock is not applicable in a clone with no lock folder
beside it; CI runs it.) The run took 29 minutes. Its own checks and the others:

::

    PASS scan_shift 16 chains flushed
    PASS four_state four_state: PASS, no unknown control output in 400 cycles after reset
    PASS floorplan PASS vt_share             SLVT 5.8% of 63279 cells (at most 32%), LVT 53779, RVT 5832, SLVT 3668
    PASS spares 992 spares (123.2 um2) as placed and fixed, 10 used as the patch says (40 pins), 2 base pins moved
                as the patch says, 982 free with outputs open and inputs tied, list drives as the patch says
    PASS clock_report clk      sinks 13388 leaves  822  insertion min  346.0 max  417.5 mean  378.4 ps  skew  71.4 ps
                               slew 47.4 ps  port registers 303 within 26.0 ps of the mean  (SS, extracted)
    PASS clock_report axi_clk  sinks   103 leaves    8  insertion min  362.1 max  371.2 mean  367.0 ps  skew   9.1 ps
    patch-layers: PASS, only touched nets changed
    model_check: PASS SS, 6 arcs of build/eco/views/clutha_hle_SS.lib within the tolerance
    model_check: PASS TT, 6 arcs of build/eco/views/clutha_hle_TT.lib within the tolerance
    model_check: PASS FF, 6 arcs of build/eco/views/clutha_hle_FF.lib within the tolerance
    handoff_check: PASS func SS, setup +17.21 ps with the constraints and +17.21 ps resolved, hold +17.11 and +17.11 ps,
                   57255 endpoint slacks within 0.00 ps
    handoff_check: PASS func FF, setup +55.93 ps with the constraints and +55.93 ps resolved, hold +8.51 and +8.51 ps,
                   57255 endpoint slacks within 0.00 ps
    handoff_check: PASS shift FF, setup +5647.02 ps with the constraints and +5647.02 ps resolved, hold +9.95 and
                   +9.95 ps, 33970 endpoint slacks within 0.00 ps

(TT and shift SS passed as well.) The hand-off check's shift-mode comparison covers only the registers that the
kit's Liberty clocks in shift mode (below).

Release bars
------------

``signoff run signoff/clutha_hle_eco.toml --release`` then ran on the same block, with the record just written
and the pending list empty:

::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           3 of 3 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS clutha_hle: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

(The other checks passed as in the complete run.) Release 1.2 is signed off at ``clutha_hle`` under the release
bars by run 023, its release run. The release run took 31 minutes; from the first stage to the release verdict,
about 5 hours 20 minutes, of which the first ``make signoff`` pass took 4 hours 10 minutes.

=========================  =============================  =============================
figure                     run 021 (release 1.1)          run 023 (release 1.2)
=========================  =============================  =============================
setup at SS, TT, FF        +17.5, +44.3, +56.0 ps         +17.2, +44.1, +55.9 ps
hold at SS, TT, FF         +17.2, +14.6, +8.9 ps          +17.1, +14.9, +8.5 ps
port-register skew (clk)   23.7, 17.8, 14.9 ps            23.2, 17.4, 14.5 ps
clock-pin slew             42.37 ps at TT                 42.37 ps at TT
slew                       302.6 ps at SS                 302.6 ps at SS
static IR drop             1.11%, 1.09%, 0.49%            1.11%, 1.09%, 0.49%
wire length                667,892 um                     668,056 um
power at the workload      160.65 mW                      160.65 mW
synthesized cells          53,982                         53,890 (the changed RTL)
mutants                    26 of 30, 18 of 20             26 of 30, 18 of 20
coverage                   100% and 100%                  100% and 100%
``clk`` mean, skew         377.6, 71.4 ps                 378.4, 71.4 ps
=========================  =============================  =============================

Every figure of run 023's changed block equals run 022's, since the layout is the same.

Two open items of run 022, studied beside the run
---------------------------------------------------

While the release run ran, two items that run 022 left open were studied in OpenROAD sessions of their own, on
the final databases of run 021 (``build_rel021``) and of run 022's second routing (``eco_dev/eco``), with the
SPEF read ahead of the SDC. The probes are in ``runs/probes/``; they are studies, not checks, and no figure of
this run's sign-off rests on them.

Where the changed block's FF hold lost 0.4 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's worst FF hold is the same path on both databases, bank 1's ``write_data_q[41]`` into its tag
macro's ``wd_in[41]``: 8.883 ps on run 021's and 8.513 ps on run 022's, 0.37 ps apart. Reported with full clock
paths, the data path is equal to the femtosecond; the difference is all in the clock:

- the launching clock (``clk``'s own tree, through ``clkbuf_0_clk``) arrives 0.555 ps later, from 0.383 ps more
  wire delay to ``clkbuf_1_0_0_clk`` and 0.15 ps more delay in ``clkbuf_0_clk``, whose load rose from 12.428 to
  12.979 fF;
- the capturing clock (the register tree ``clk_regs`` to the macro) arrives 0.925 ps later, mostly in
  ``clkbuf_0_clk_regs`` (load 18.037 to 18.714 fF) and the wire after it, and 0.2 ps in ``clkbuf_1_0_1_clk_regs``.

Hold on this path takes the capture's 0.925 ps less the launch's 0.555 ps. ``runs/probes/spef_compare.py`` on
the two SPEF files names the cause: the root nets of both trees, whose wires the patch did not move, gained
coupling to the new wires of the touched nets where they pass cluster ``north3``:

::

    clknet_0_clk: ground 5.550 to 5.380 fF
    clknet_0_clk: coupling 2.699 to 3.420 fF
        +0.376 fF  coupling clknet_0_clk:39 net12490:50
        +0.345 fF  coupling clknet_0_clk:39 net12490:74
        +0.106 fF  coupling clknet_0_clk:39 net12472:125
    clknet_0_clk_regs: ground 7.940 to 7.831 fF
    clknet_0_clk_regs: coupling 4.675 to 5.461 fF
        +0.533 fF  coupling clknet_0_clk_regs:47 net12778:368
        -0.292 fF  coupling _00745_:73 clknet_0_clk_regs:47
        +0.284 fF  coupling clknet_0_clk_regs:47 net12574:77
        +0.284 fF  coupling _37690_:78 clknet_0_clk_regs:47
        +0.174 fF  coupling clknet_0_clk_regs:47 overflow_seen_n:61

The timing sessions, as sign-off's, ground the coupling capacitance, so each root's delay rises with it, and
every clock arrival below those roots moves by about half a picosecond. That also matches the ``clk`` mean
insertion of the own clock report, 377.6 ps on run 021 and 378.4 ps on run 023's changed block. The change's margins are
not at stake (the block's FF hold stays 8.5 ps, against 0), but a later change that routes past the clock
roots in the north band should expect it.

Why the shift-mode hold differed from sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the SPEF read first, the own reports gave run 021's func-mode hold at FF as sign-off does (8.88 ps) but
shift-mode hold at 9.95 ps, where sign-off's shift mode at FF also reads 8.88 ps on the same path as func mode.
The sign-off command reads a copy of the kit's sequential Liberty from which the ``when`` conditions on the
clock gates' CLK to GCLK arcs are taken out (``(ENA) + (!ENA * SE)``). In shift mode the constraints hold every
gate's SE at 1, and OpenSTA with the kit's Liberty as it is then passes no clock edge through a gate.
``runs/probes/gated_registers.tcl`` counts the registers whose clock pin has no arrival, on run 021's database
at FF:

::

    gated_registers: func at FF, 13510 register clock pins, 0 of them with no clock arrival, worst hold 8.88 ps
    gated_registers: func at FF, hold from gen_bank[1].u_bank.write_data_q[41]$_DFF_P_ 8.88 ps
    gated_registers: shift at FF, 13510 register clock pins, 4944 of them with no clock arrival, worst hold 9.95 ps
    gated_registers: shift at FF, no path from gen_bank[1].u_bank.write_data_q[41]$_DFF_P_

With sign-off's copies of the FF sequential Liberty put in place of the kit's (the probe run against a copy of
the platform folder whose three FF sequential files are sign-off's, outside the repository):

::

    gated_registers: shift at FF, 13510 register clock pins, 0 of them with no clock arrival, worst hold 8.88 ps
    gated_registers: shift at FF, hold from gen_bank[1].u_bank.write_data_q[41]$_DFF_P_ 8.88 ps

So the difference is not the reading order: the project's own shift-mode sessions leave 4,944 registers
(every one behind a clock gate) untimed, and sign-off times them. Sign-off's shift-mode figures are the ones
that cover the block. The flow's shift-mode reports, the ECO stage's, the change's and the hand-off check's
shift comparison read the kit's Liberty as it is and so cover only the other 8,566 registers; that stands as
an open item, and the integration notes (Views) tell a top that times the block in shift mode to read the
gates' arcs without the condition.

Not done
--------

- The release run is one build, in two passes of ``make signoff`` on one build folder: the first from an empty
  folder at ``3d1c3f7``, whose sign-off call the command refused, and the second at ``69da70a``, which redid no
  stage. A single uninterrupted ``make signoff`` of ``69da70a`` from an empty folder was not run.
- The project's own shift-mode timing (the flow's, the ECO stage's and the change's reports, and the hand-off
  check) leaves the 4,944 registers behind clock gates untimed; sign-off times them. Left as it is: the flow to
  the final stage is release 1.1's and frozen, and a fix belongs to a later release.
- ``make patch-picture`` was not run again: the committed picture is run 022's, whose changed layout (DEF)
  equals run 023's.
- The earlier open items stand (README, Open).
