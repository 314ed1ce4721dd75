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

**The run has not ended in this session.** The base took longer than run 023's: placement was done 18 minutes
after the start, the tree stage at 1 hour 10 minutes, global route at 1 hour 52 minutes, and the detailed route
took 2 hours 3 minutes at 12 threads (run 023: 51 minutes), so that it ended 4 hours 1 minute after the start.
At the session's landing the ECO stage's rounds were still running. So release 1.2's final database does not exist yet, and neither the leg's
figures on the delivered database nor the new sign-off are in this record. The figures below are from the base's
detailed route, ahead of the ECO stage; they are not the delivered layout's.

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

Open
----

- The leg and the stop on release 1.2's final database (``build/eco/6_final.odb`` of the clone, with its
  SPEF): ``eco/release_1_2_1/signoff.sh`` times them, at SS, TT and FF, once the base's ECO stage, its final
  stage and the patch have run. Where the leg misses, an ECO on that database repairs it.
- The complete sign-off of release 1.2's block under the mended func SDC, with the record, and the release bars
  (release 1.2.1), with the views, the own checks, the model check and the hand-off check: the same script.

