Run 026: release 1.2.1, release 1.2's layout signed off under the bounded alarm leg
=====================================================================================

Run 026 rebuilds release 1.2's block to time the alarm's leg on it and to sign it off again under the mended
func SDC as release 1.2.1. It was started first in the session, on a clone of ``81fa23d`` with ``build/`` a link
to an empty folder (``build_r12`` under the cache folder), as ``make THREADS=8 base-stages``, then
``base-fingerprint`` and ``patch``: release 1.1's base from the committed files, each stage against run 021's
digest, the base against its fingerprint, then release 1.2's metal-only change, as run 023 built them. The rest of
``eco/release_1_2_1/signoff.sh`` (from commit ``3f7d0da``) follows on that folder: the func SDC replaced by the
mended one with no stage run after it, so that every shape stays release 1.2's, then the views, the complete
sign-off with the record, the own checks and the release bars. CI ran beside the base's first stages (on commit
``3f7d0da``, passed in 3485 s under that load); no other detailed route or sign-off ran beside it.

The run took two sessions. In the first, the base took longer than run 023's: placement was done 18 minutes
after the start, the tree stage at 1 hour 10 minutes, global route at 1 hour 52 minutes, and the detailed route
took 2 hours 3 minutes at 12 threads (run 023: 51 minutes), so that it ended 4 hours 1 minute after the start,
and the session's landing stopped the ECO stage in its first round. The figures of the section on the base's
detailed route are from that session. In the second session the cache folder still held the base's stages up
to ``5_route.odb``, and ``eco/release_1_2_1/signoff.sh`` (from commit ``ca04f93``, the same script) was started
again on the same clone and folder. Its stamps are content-based, so make kept placement, the tree, global route
and detailed route and ran the ECO stage again from its round 0, then the base's final stage, the change, the
mended SDC, the views, the sign-off and the checks; nothing else ran beside it until CI near its end.

The fault
---------

The interface specification (Droop alarm) promises that ``req_ready`` is low at most four cycles after the alarm
rises. The func SDC bounded the alarm's net to the capture flop's ``SETN`` at 300 ps. From there the alarm runs
through the flop's set-to-output arc, its ``QN``, and an inverter to the D pin of the synchronizer's first stage.
The timer follows no preset or clear arc unless told to, and neither the flow nor sign-off tells it to, so the
way from the alarm to the first stage had no check. The only check on that wire was the ordinary clocked path
from the capture flop's clock pin, with the whole period: a leg of up to about 570 ps at SS was legal, and a
stop of five edges with it.

The mend
--------

The func SDC bounds the leg on the capture flop's clocked path, which the timer does follow: clock to output,
the wire and the inverter to the first stage's D within 300 ps, the specification's longest ``set_max_delay``,
with that stage's setup taken inside it. The plan (Budgets) counts the leg in the alarm's worst case: 300 ps of
net, about 46 ps of set to output, at most about 214 ps of leg and about 29 ps of setup, with 28 ps of
uncertainty, at most about 617 ps of the 943 ps period. The design holds one register with an asynchronous set
or clear, the capture flop (``DFFASRHQNx1``, one instance in the synthesized netlists of release 1.2 and of the
mainline); every reset is synchronous. So there is no other place where the same cause could arise.

``make alarm-stop`` (``scripts/alarm_stop.tcl``) times, at each corner in a session of its own, the way through
the set with the preset and clear arcs turned on, on the alarm's rise, and adds the first stage's setup and the
uncertainty. It fails when the leg carries no bound of its own, when the bound is over 300 ps or missed, or when
the stop does not fit in the period. ``make alarm-stop-test`` shows a func SDC without the leg's bound and one
with it at 400 ps failing; CI runs it on the placed database.

The leg on the base's detailed route
------------------------------------

The base's stages matched run 023's to the figure as far as they ran::

    place: wns -24.7 ps, tns -151.5 ps, 56034 cells, utilization 55.1%
    cts: after repair at SS, setup wns -14.4 tns -52.7 ps, hold wns 16.5 tns 0.0 ps
    cts: after repair at FF, setup wns 54.9 tns 0.0 ps, hold wns 11.7 tns 0.0 ps
    route: global route repaired at SS, setup wns 2.2 tns 0.0 ps, hold wns 21.9 tns 0.0 ps
    route: global route repaired at FF, setup wns 52.3 tns 0.0 ps, hold wns 8.5 tns 0.0 ps
    eco: round 0 (5_route.odb), setup wns -12.0 tns -12.0 ps at SS, hold wns 9.6 ps at SS and -15.2 ps at FF,
         3 slew 0 cap 0 fanout violations, 0 cells added, 1 router markers, 27 misses, 2.9 min

``scripts/alarm_stop.tcl`` read ``5_route.odb`` with the ECO stage's extraction of it (``5_eco_round0.spef``),
once with release 1.2's func SDC and once at each corner with the mended one:

::

    release 1.2's func SDC, SS:
    alarm_stop: untimed SS, 0 paths from the alarm to the first stage's D with the preset and clear arcs off
    alarm_stop: FAIL SS, the leg from the capture flop to the first stage's D carries no bound of its own (it is
                timed as a setup check against the period), so nothing holds it within the four-cycle stop
    the mended func SDC:
    alarm_stop: bound SS, the leg from the capture flop to the first stage's D arrives at 202.1 ps against 300.0 ps
                less 28.9 ps of setup, slack 69.0 ps (wires from 5_eco_round0.spef, clocks propagated)
    alarm_stop: stop SS, 284.0 ps from the alarm's rise to the first stage's D, 28.9 ps of setup and 28.0 ps of
                uncertainty: 340.9 of 943.0 ps, 602.1 ps to spare
    alarm_stop: bound TT, ... arrives at 133.0 ps against 300.0 ps less 17.6 ps of setup, slack 149.4 ps
    alarm_stop: stop TT, 193.1 ps from the alarm's rise ..., 238.7 of 943.0 ps, 704.3 ps to spare
    alarm_stop: bound FF, ... arrives at 95.3 ps against 300.0 ps less 13.3 ps of setup, slack 191.4 ps
    alarm_stop: stop FF, 142.4 ps from the alarm's rise ..., 183.7 of 943.0 ps, 759.3 ps to spare

With release 1.2's SDC the leg is timed only as a setup check against the period; the way through the set has
no path at all with the preset and clear arcs off, under either SDC. With the mended SDC the leg is a path of the
"path delay" group with its own bound. The two paths at SS:

::

    the leg (mended SDC)
       65.1   65.1 v captured_q$_DFFE_PP1P_/QN (DFFASRHQNx1_ASAP7_75t_L)   from CLK
      111.3  176.5 v hold15849/Y (HB4xp67_ASAP7_75t_R)
       25.1  201.6 ^ _48972_/Y (INVx1_ASAP7_75t_L)
        0.5  202.1 ^ stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
      300.0 max_delay, -28.9 library setup time: required 271.1, slack 69.0
    the way through the set (preset and clear arcs on, the alarm's rise)
       22.1   22.1 ^ wire18149/Y (BUFx3_ASAP7_75t_L)                       from u_sensor/alarm
       27.2   49.2 ^ wire13126/Y (BUFx3_ASAP7_75t_SL)
       34.7   83.9 ^ wire13125/Y (BUFx3_ASAP7_75t_L)
       15.9   99.8 v _87082_/Y (NAND2x1_ASAP7_75t_L)
       47.2  147.0 v captured_q$_DFFE_PP1P_/QN (DFFASRHQNx1_ASAP7_75t_L)   from SETN
      111.3  258.4 v hold15849/Y (HB4xp67_ASAP7_75t_R)
       25.1  283.5 ^ _48972_/Y (INVx1_ASAP7_75t_L)
        0.5  284.0 ^ stage1_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The hold repair of the clock tree stage put a 111 ps delay cell on the leg, since the capture flop's clock
arrives after the first stage's; that cell is most of the leg. The leg meets its bound at every corner on this
database, and the whole stop takes 340.9 ps of the 943 ps period at SS. The ECO stage of release 1.2's flow read
release 1.2's func SDC, in which the leg had the whole period, so its rounds could still lengthen it; the
delivered database has to be timed before the leg's figure stands.

Release 1.2's final database
----------------------------

In the second session the ECO stage ran its three rounds as run 023's did, figure for figure, with longer detailed
routes (81.7 and 96.0 minutes against 53.9 and 46.7 minutes for the whole rounds in run 023)::

    eco: round 0 (5_route.odb), setup wns -12.0 tns -12.0 ps at SS, hold wns 9.6 ps at SS and -15.2 ps at FF,
         3 slew 0 cap 0 fanout violations, 0 cells added, 1 router markers, 27 misses, 2.3 min
    eco: round 1, setup wns 10.8 tns 0.0 ps at SS, hold wns 9.8 ps at SS and -5.7 ps at FF, 0 slew 0 cap
         0 fanout violations, 226 cells added, 0 router markers, 2 misses, 86.3 min
    eco: round 2, setup wns 20.4 tns 0.0 ps at SS, hold wns 17.2 ps at SS and 8.9 ps at FF, 0 slew 0 cap
         0 fanout violations, 42 cells added, 0 router markers, 0 misses, 101.3 min
    eco: 5_eco.odb is round 2 with 0 misses, 189.9 min in all
    base-stages: 3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_route.odb, 5_eco.odb and 6_final.odb equal to run 021
    layout_fingerprint: PASS, build/clutha_hle/6_final.odb equals eco/release_1_2/base_fingerprint.txt.gz
                        (184931 instances, 17 layers)

``make patch`` then applied release 1.2's change as run 023 did: 24 nets on M2 to M4, three corner keep-outs on
the second routing, no DRC violation, and the changed paths and whole-block figures of run 023 (func at SS setup
+17.2 ps and hold +17.1 ps, at FF setup +55.9 ps and hold +8.5 ps, under release 1.2's SDC, which the change's
reports read). The GDS was streamed from it. The script then copied the mainline's func SDC (commit ``ca04f93``)
over the clone's, the one changed file of the clone besides the record (``git diff --stat``: 13 insertions, 3
deletions), and no stage ran after that.

The leg on the delivered database
---------------------------------

``scripts/alarm_stop.tcl`` of the mainline read ``build/eco/6_final.odb`` and ``6_final.spef`` with the mended
func SDC, at each corner in a session of its own:

::

    alarm_stop: untimed SS, 0 paths from the alarm to the first stage's D with the preset and clear arcs off
    alarm_stop: bound SS, the leg from the capture flop to the first stage's D arrives at 201.8 ps against 300.0 ps
                less 29.0 ps of setup, slack 69.2 ps (wires from 6_final.spef, clocks propagated)
    alarm_stop: stop SS, 284.4 ps from the alarm's rise to the first stage's D, 29.0 ps of setup and 28.0 ps of
                uncertainty: 341.4 of 943.0 ps, 601.6 ps to spare
    alarm_stop: bound TT, ... arrives at 132.8 ps against 300.0 ps less 17.6 ps of setup, slack 149.6 ps
    alarm_stop: stop TT, 193.3 ps from the alarm's rise ..., 238.9 of 943.0 ps, 704.1 ps to spare
    alarm_stop: bound FF, ... arrives at 95.2 ps against 300.0 ps less 13.2 ps of setup, slack 191.6 ps
    alarm_stop: stop FF, 142.6 ps from the alarm's rise ..., 183.8 of 943.0 ps, 759.2 ps to spare
    alarm_stop: PASS SS, TT and FF

The ECO rounds and the change left the leg as the base's detailed route had it, within 0.2 ps, so it needs no
repair. The same check on the base's final database ahead of the change, run by hand at SS and FF, gave 69.1 and
191.6 ps. Sign-off times the leg too, as a path of the bound: at FF it is the worst setup item of func mode
(``setup/func/FF``, 0.19159 ns, ``captured_q`` to ``stage1_q``/D), equal to the own check's figure.

Sign-off of release 1.2.1
-------------------------

The complete sign-off of the changed block under the mended func SDC, with the record
(``signoff run signoff/clutha_hle_eco.toml -D build=build/eco -D base=build/clutha_hle --record``), took 58
minutes beside the views and the own checks::

    SIGNOFF PASS clutha_hle: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: ... exceptions=5 excepted_endpoints=3 max_delays_ns=0.3 (run 023: 4 and 2), every other figure as
             run 023's: setup_slack_ns=0.017212 hold_slack_ns=0.008513 timed_endpoints=57255 power_mw=160.65

``lock`` is not applicable because the clone has no lock folder beside it, as in run 023. Setup +17.2, +44.1 and
+55.9 ps and hold +17.1, +14.9 and +8.5 ps at SS, TT and FF, port-register skew 23.2, 17.4 and 14.5 ps, clock-pin
slew 42.37 ps, drop 1.109%, 1.087% and 0.491% on ``VDD``, ``VSS`` and ``VDD_SENSOR``, mutants 26 of 30 and 18 of
20: all as run 023's. ``exceptions`` passes with five exceptions, each with its reason and each matching a path.

The release bars (``--release``) ran after the record was written, on the same databases, and took 61 minutes
beside CI::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS clutha_hle: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The script ended with status 0 at 03:18, 5 hours 55 minutes after its start in the second session, of which the
ECO stage took 3 hours 10 minutes, the final stage, the change and the GDS 46 minutes, the complete sign-off 58
minutes and the release bars 61 minutes.

Beside it, on the same databases:

::

    lef_pins: PASS, 274 pins equal in build/eco/base_abstract/views/clutha_hle.lef and build/eco/views/clutha_hle.lef
    patch-layers: PASS, only touched nets changed
    own_checks: every check passed or is listed as open (scan shift through 16 chains, four-state run, SLVT 5.8%,
                spares, clock report: clk mean 378.4 ps, skew 71.4 ps, 303 port registers within 26.0 ps)
    model_check: PASS SS, TT and FF, 6 arcs of each model within the tolerance (at most 0.7 ps apart)
    handoff_check: PASS func and shift at SS, TT and FF, every endpoint slack within 0.00 ps (func SS setup +17.21,
                   hold +17.11 ps; func FF hold +8.51 ps)

The hand-off SDCs of func mode now hold the leg's bound beside the alarm net's. ``make model-tables`` on these
views gives the models' clock arrivals and port arcs (the integration notes now carry them); the model check's
notes give the hold optimism of three outputs: the block's earliest arrival comes 36.1, 45.6 and 24.9 ps before
the model's clock to output for ``res_valid``, ``req_ready`` and ``s_axi_rvalid`` at SS, 22.5, 27.1 and 15.8 ps at
TT, and 15.3, 20.2 and 10.7 ps at FF.

Open
----

- Release 1.3's development figures (run 025) predate the leg's bound; its release run is to time the leg on its
  own final database with ``make alarm-stop``.
