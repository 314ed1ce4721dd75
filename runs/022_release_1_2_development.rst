Run 022: release 1.2 developed on run 021's final database
=========================================================

Run 022 builds release 1.2's metal-only change (the plan, Release 1.2 metal-only change) on the final database
of run 021, the release run of release 1.1, which this machine still held from the last session
(``build_rel021`` under the cache folder). That database was built by release 1.1's flow and RTL from a clean
clone of ``27d1c1a``, so it is release 1.1's base, and the change was developed on it alone. Beside it a second
clean build of release 1.1 ran from a clone of ``7377e87`` on an empty folder (``build_base_dev``), to compare
each stage with run 021 ahead of the release run. The layout steps ran from ``make patch``, ``make
patch-views`` and ``make patch-signoff`` with ``ECO_DIR`` and ``ECO_BASE_DIR`` naming folders under the cache
folder, at the committed thread counts.

Run 021's fingerprint
---------------------

Run 021 recorded no checksum of its final database. Its fingerprint is now committed
(``eco/release_1_2/base_fingerprint.txt.gz``, 184,931 instances with master, place, orientation and status, and
the shape count and a digest of the shapes of each of 17 layers), with digests of its placement, tree,
global-route, route, ECO and final databases (``eco/release_1_2/base_stages.txt``). ``make base-fingerprint``
passes on run 021's database, and ``make base-fingerprint-test`` shows a copy of the fingerprint with one
instance moved by 54 database units failing on the first instance line.

The change
----------

Comparing release 1.1's synthesized netlist with the changed RTL's (``scripts/eco_cones.py``) gave one new
register and one register whose cone reads it::

    added u_registers.overflow_seen_q$_SDFFE_PN0P_: reads core_reset_n_q$_DFF_P_ u_axi.read_address_q[0]$_DFFE_PP_ ...
    changed u_registers.read_data_q[5]$_SDFFCE_PN0P_: now reads u_registers.overflow_seen_q$_SDFFE_PN0P_; no longer
    eco_cones: 1 added, 0 removed, 4 changed of 13331 registers

The other three changed registers are ``queue_valid[5]`` of banks 3, 4 and 7, whose cones read a different set
of inputs after ABC's restructuring. The change does not reach them, and equivalence of the final netlist with
the changed RTL's synthesis (below) covers them. The ``alarm_seen`` change keeps that register's support (the
synchronized alarm was already in its cone), so the comparison does not list it. It was found in the base
netlist by tracing ``alarm_seen_q``'s D input to the AND3 of the bit 4 clear.

``eco/release_1_2/patch.csv`` uses ten spares of cluster ``north3``, the cluster next to the register block's
gates, and moves two base-cell inputs: 42 rows, 24 nets touched, four of them the cluster's tie nets.

Routing the touched nets
------------------------

Three things failed on the way, and each changed the stage:

- ``detailed_route`` on the patched ``.odb``, with the other nets held as special wires, ended in a crash while
  it wrote pin access back (``Signal 11`` in ``odb::dbITerm::setAccessPoint`` from
  ``drt::io::Writer::updateDbAccessPoints``). Read from DEF, the same design routed, so the routing session
  reads the patched DEF.
- The database written by that session extracted differently on the held nets: 492,776 resistor segments against
  712,153 for run 021's database, and 863 nets with other total capacitance, because DEF gives each wire a fresh
  encoding and extraction follows it. The touched nets' new wires are therefore copied back into the patched
  ``.odb`` (``metal_eco_splice.py``), and the held nets keep run 021's own wire objects. Extraction of the
  spliced database gives 712,381 segments, and the 860 or so nets whose capacitance moved all lie within 55 um of
  the new wires.
- The first route used M2 to M7 and added shapes on M5 and M6 (27 and 11) and vias on V4 and V5 (32 and 22).
  Capped at M4, the touched nets route as well, and the masks of M5 and above and V4 and above stay release
  1.1's.

- The first complete sign-off of the changed block (below) failed ``routing`` and ``drc`` on three
  corner-to-corner spacings between a new wire and a held one, which the router had not counted:

  ::

      fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _36387_ and net12574 at 144.678 145.737 um
      fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _00710_ and net12778 at 130.527 140.730 um,
           _37693_ and scan_enable_chain8_group0_net at 148.311 144.749 um
      fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (144.68, 145.74)
      fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (148.31, 144.75)

  The change's flow now checks the layer's ``LEF58_CORNERSPACING`` between every new wire and every other shape
  near it (``metal_eco_corners.py``). Counting every pair of rectangles found 19, of which sign-off had flagged
  3; counting only corners that are convex in each net's merged shapes found exactly those 3. Each miss gets a
  keep-out square on its layer round the held corner, and the touched nets are routed again, at most three
  times.

The routing session held 63,549 nets with 1,383,317 shapes. The first routing went 98, 30, 23, 21, 21, 1 and 0
markers over its passes in 4.5 minutes at 8 threads and left the same three corner misses as before; with three
keep-outs the second routing ended at 0 markers and 0 corner misses. The patch, the splice and extraction took
13 s, 9 s and 2.3 minutes. ``make patch-layers`` compares every net of the two databases:

::

    layout_fingerprint: 24 nets with changed wires: _03604_ _37690_ _37693_ _47887_ _47888_ alarm_clear_gated net12472 ...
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

Timing of the changed paths
---------------------------

The change's reports read the SPEF ahead of the SDC (the plan, Release 1.2 metal-only change), and time every
path through each touched net but the tie nets against the ECO stage's margins (setup 25 ps, hold 10 ps):

======  =============================  =============================  ====================
corner  worst setup of changed paths   worst hold of changed paths    block (setup / hold)
======  =============================  =============================  ====================
SS      +107.0 ps (``_47887_``)        +58.1 ps (``net12472``)        +17.2 / +17.1 ps
TT      +372.4 ps (``_47887_``)        +36.4 ps (``net12472``)        +44.1 / +14.9 ps
FF      +484.2 ps (``net12778``)       +20.8 ps (``overflow_clear``)  +55.9 / +8.5 ps
======  =============================  =============================  ====================

These are the second routing's figures; the first routing's differ by at most 1.3 ps.

Shift mode gives the same hold figures. No repair was needed. The block's worst hold at FF is run 021's worst
endpoint (``gen_bank[1]`` write data 41 into its tag macro) at 8.5 ps against 8.9 ps; that path is not changed,
and where its 0.3 ps went (clock or data, through which changed coupling) was not examined.

Sign-off of the changed block
-----------------------------

The first complete sign-off (``make patch-signoff`` on the first routing, configuration
``signoff/clutha_hle_eco.toml``) passed 28 checks and failed two::

    PASS  frozen       6 of 6 items passed        (base_layers, placement, clock_tree, pins, pin_order, outline: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed        (cells added, removed, resized, moved 0; nets rerouted 24)
    FAIL  drc          3 of 5 items passed        (M2.S.6, M3.S.6)
    FAIL  routing      5 of 7 items passed        (Corner_Spacing on M2 and M3)
    figures: ... wire_length_um=6.6805e+05 power_mw=160.65 setup_slack_ns=0.017244 hold_slack_ns=0.008601 ...
    SIGNOFF FAIL clutha_hle (not signed off): 28 passed; failed: routing, drc

Its own checks passed on the same block: scan shift through 16 chains, the four-state check of the changed RTL,
the floorplan rules (read on the base's unfilled database, which the change leaves as it is; SLVT 5.8% of
63,279 cells), the spare check against the patch (992 spares, 10 used as the patch says with 40 pins, 2 base pins
moved, 982 free), the clock report (``clk`` mean 378.3 ps, skew 71.4 ps; ``axi_clk`` 367.0 ps, 9.1 ps), the
layer count, the model check at SS, TT and FF, and the hand-off check (57,255 func and 33,970 shift endpoints
equal in both sessions at each corner). The abstract's 274 pins equal release 1.1's abstract written from run
021's database.

After the corner fix, ``signoff run --only routing,drc,lvs,frozen`` on the second routing passed all four::

    PASS  frozen       6 of 6 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  routing      6 of 6 items passed, 817 s
    PASS  drc          3 of 3 items passed, 841 s

The complete sign-off of the second routing (``make patch-signoff``, without ``--record``) then passed::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed        (26 of 30 and 18 of 20 caught)
    PASS  coverage     3 of 3 items passed        (560 of 560 lines, 259 of 259 branches)
    PASS  gatesim      24 of 24 items passed
    PASS  goals        9 of 9 items passed
    figures: ... wire_length_um=6.6806e+05 power_mw=160.65 setup_slack_ns=0.017212 hold_slack_ns=0.008513 ...
    SIGNOFF PASS clutha_hle: 30 passed; not applicable: antenna, rebuilt, levels, faults

=========================  =============================  =============================
figure                     run 021 (release 1.1)          run 022 (changed block)
=========================  =============================  =============================
setup at SS, TT, FF        +17.5, +44.3, +56.0 ps         +17.2, +44.1, +55.9 ps
hold at SS, TT, FF         +17.2, +14.6, +8.9 ps          +17.1, +14.9, +8.5 ps
port-register skew (clk)   23.7, 17.8, 14.9 ps            23.2, 17.4, 14.5 ps
clock-pin slew             42.37 ps at TT                 42.37 ps at TT
slew                       302.6 ps at SS                 302.6 ps at SS
static IR drop             1.11%, 1.09%, 0.49%            1.11%, 1.09%, 0.49%
wire length                667,892 um                     668,060 um
power at the workload      160.65 mW                      160.65 mW
mutants                    26 of 30, 18 of 20             26 of 30, 18 of 20
=========================  =============================  =============================

``make patch-release`` then ran the same block under the release bars, with the pending list empty::

    SIGNOFF PASS clutha_hle: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst setup path at SS is the same in both (``core_reset_n_q`` to ``s_axi_awready``), and so is the worst
hold path at FF (write data 41 of bank 1 into its tag macro). The own checks, the layer count, the model check
and the hand-off check passed again on the second routing, with the figures given above for the first.

The second clean build of release 1.1
-------------------------------------

A clone of ``7377e87`` built release 1.1 with ``make final THREADS=8`` on an empty folder. Its placement, tree
and global-route databases have run 021's digests (``make base-stages``), and its reports give run 021's figures
to the digit::

    place: wns -24.7 ps, tns -151.5 ps, 56034 cells, utilization 55.1%
    cts: after repair at SS, setup wns -14.4 tns -52.7 ps, hold wns 16.5 tns 0.0 ps
    route: global route repaired at SS, setup wns 2.2 tns 0.0 ps, hold wns 21.9 tns 0.0 ps
    route: global route repaired at FF, setup wns 52.3 tns 0.0 ps, hold wns 8.5 tns 0.0 ps

Its detailed route was killed by the kernel's out-of-memory handler at 29.2 GB in its first pass, when the
change's first sign-off ran beside it. Started again alone, it went 27,347, 4,982 and 3,638 markers over its
first three passes, run 021's figures, and was then stopped, so that the change's sign-off and CI could have the
memory. Its ECO stage and final stage did not run. The release run compares every stage with run 021.

Not done
--------

- This is not the release run, though ``make patch-release`` passed on it. The release run builds the base from an empty folder in the 1.2 checkout, then
  the change and its sign-off, and is started first and on its own in a session of its own.
- The second build of release 1.1 stopped in its detailed route, so the repeatability of the ECO stage with its
  new steps is still not measured.
- Where the block's FF hold lost 0.3 ps on an unchanged path was not examined.
