Clutha-HLE integration notes
============================

Clutha-HLE is delivered as one flat hard block in ASAP7, to be instantiated once for each table shard. This
document gives what chip integration needs to place, connect, power and time the block, beyond the ports and
registers of the interface specification. The block handed over is release 1.2.1 (run 026): the layout of release
1.2 (run 023), a metal-only change on release 1.1's layout (run 021), with the func SDC that also bounds the
alarm's leg from its capture flop to the synchronizer, so that its masks are release 1.2's and its func-mode
hand-off SDCs are new. Release 1.0 (run 018) was placed, clocked and routed anew for release 1.1. Each figure
below names its run. The tables of clock arrivals and port arcs in the timing models, and the model check's
agreement and hold optimism, are release 1.2.1's (run 026, ``make model-tables`` and the model check on its
views).

Outline and placement
---------------------

The block is 321.84 x 160.92 um, with its origin at the lower left corner and the core 2.16 um inside the
outline. It is placed in R0, with pins on the west, east and north edges and none on the south edge. The views
were built and checked in that orientation only.

Signals inside the block use M1 to M7, and M8 and M9 carry its supply grid. The abstract obstructs M1 to M7 over
the whole outline apart from the signal pins, each of which is kept clear by its layer's minimum spacing. M8 is
obstructed where the block's straps run, and M8 and M9 are closed over the sensor's keep-out (see Sensor). The
top may route on M8 between the block's straps and on M9 between its supply pins.

Pins
----

=====  =====  ===========================================================================  ====================
edge   layer  pins, in order                                                               centres (um)
=====  =====  ===========================================================================  ====================
west   M4     ``req_data[0]`` to ``req_data[79]``, ``req_ready``, ``req_valid``            y 64.716 to 95.820
east   M4     ``res_data[0]`` to ``res_data[43]``, ``res_ready``, ``res_valid``            y 71.628 to 88.908
north  M5     write channel: ``s_axi_awaddr``, ``s_axi_awready``, ``s_axi_awvalid``,       x 138.444 to 159.564
              ``s_axi_wdata``, ``s_axi_wready``, ``s_axi_wstrb``, ``s_axi_wvalid``,
              ``s_axi_bready``, ``s_axi_bresp``, ``s_axi_bvalid``
north  M5     ``axi_clk``, ``axi_rst_n``, ``scan_en``, ``clk``, ``rst_n``                  x 159.948 to 161.484
north  M5     read channel: ``s_axi_araddr``, ``s_axi_arready``, ``s_axi_arvalid``,        x 161.868 to 180.684
              ``s_axi_rdata``, ``s_axi_rready``, ``s_axi_rresp``, ``s_axi_rvalid``
north  M5     ``scan_in[n]`` and ``scan_out[n]`` side by side, eight pairs on either side  under Scan
              of the AXI pins
=====  =====  ===========================================================================  ====================

Within a row the pins are 0.384 um apart, and every bus runs from bit 0 upward, northward on the west and east
edges and eastward on the north edge. Each pin is 0.024 um wide and reaches 0.084 um into the block from the
outline.

Clocks and resets
-----------------

``clk`` (943 ps) and ``axi_clk`` (1886 ps) must come from one source, with every rising edge of ``axi_clk`` on a
rising edge of ``clk`` at the block's pins, as the chip's divider gives them. The block times every path between
them against one core period, so the chip must deliver the two clocks with their edges aligned at the pins.
``rst_n`` and ``axi_rst_n`` are synchronous active-low resets, each registered once inside the block on its own
clock. Either may be asserted alone.

The timing models give the earliest and latest arrival of each clock inside the block, counted from its pin and
without derate (``min_clock_tree_path`` and ``max_clock_tree_path``), for the top's tree builder to balance
against. In release 1.2.1 (run 026) they are (rising edge):

===========  =================  =================  =================
clock        SS                 TT                 FF
===========  =================  =================  =================
``clk``      243.9 to 381.8 ps  188.9 to 293.9 ps  157.5 to 250.5 ps
``axi_clk``  323.2 to 346.7 ps  234.9 to 252.9 ps  183.3 to 198.4 ps
===========  =================  =================  =================

At SS on the extracted route of release 1.2, ``clk`` reaches the block's registers 346.0 to 417.5 ps after its
pin (mean 378.4 ps, so 71.4 ps of skew), and ``axi_clk`` reaches them 362.1 to 371.2 ps after its pin (mean 367.0
ps), in run 023's own clock report. The 303 registers on ``clk``'s port paths lie within 26.0 ps of its mean.
Sign-off, which times with the SDC's derate, reads a port-register skew of 23.2 ps at SS, 17.4 ps at TT and 14.5
ps at FF against the 47.15 ps it allows (run 023).

Port budgets
------------

The block's SDC gives each port a budget outside the block, counted from the mean clock arrival at the block's
registers.

===========================  =================  ===================  =================
ports                        clock              func mode            shift mode
===========================  =================  ===================  =================
``req_valid``, ``req_data``  ``clk``            input delay 424 ps   input delay 4 ns
``req_ready``                ``clk``            output delay 377 ps  output delay 4 ns
``res_valid``, ``res_data``  ``clk``            output delay 472 ps  output delay 4 ns
``res_ready``                ``clk``            input delay 377 ps   input delay 4 ns
``s_axi_*``                  ``axi_clk``        755 ps either way    4 ns either way
``rst_n``                    ``clk``            input delay 472 ps   input delay 4 ns
``axi_rst_n``                ``axi_clk``        input delay 943 ps   input delay 4 ns
``scan_en``                                     held low             held high
``scan_in``, ``scan_out``    ``clk``, chain 15  472 ps either way    4 ns either way
                             on ``axi_clk``
===========================  =================  ===================  =================

In func mode ``clk`` runs at 943 ps and ``axi_clk`` at 1886 ps, with ``scan_en`` held low. In shift mode both
clocks run at 10 ns with aligned edges, and ``scan_en`` is high. Every input is driven by a ``BUFx2`` and every
output loads 10 fF in the block's timing.

The timing models give the same ports as the top sees them, counted from the clock edge at the block's clock
pin, with 10 fF on each output and without derate or uncertainty. The worst of each group in release 1.2.1
(run 026):

===========================  =====================  ========  ========  ========
ports                        figure                 SS        TT        FF
===========================  =====================  ========  ========  ========
``req_valid``, ``req_data``  setup to ``clk``       33.7 ps   2.9 ps    -12.3 ps
``req_valid``, ``req_data``  hold to ``clk``        212.7 ps  173.5 ps  151.6 ps
``req_ready``                ``clk`` to output      521.5 ps  382.6 ps  306.6 ps
``res_valid``, ``res_data``  ``clk`` to output      555.7 ps  410.1 ps  327.7 ps
``res_ready``                setup to ``clk``       104.2 ps  74.9 ps   65.3 ps
``res_ready``                hold to ``clk``        237.8 ps  188.6 ps  162.9 ps
AXI4-Lite inputs             setup to ``axi_clk``   77.1 ps   47.4 ps   35.1 ps
AXI4-Lite inputs             hold to ``axi_clk``    250.7 ps  183.3 ps  146.4 ps
AXI4-Lite outputs            ``axi_clk`` to output  500.7 ps  356.1 ps  273.2 ps
AXI4-Lite ready outputs      ``clk`` to output      468.9 ps  352.5 ps  288.1 ps
===========================  =====================  ========  ========  ========

Holds are long because they count from the clock pin, ahead of the block's insertion delay. The ready outputs
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` have arcs from ``clk`` as well as from ``axi_clk``.

The models carry one clock to output for each output, the latest. Hold at a top register that captures a block
output is therefore optimistic when timed on the models, by as much as the block's earliest arrival at that
output comes before the model's. The model check gives that difference for three outputs of release 1.2.1 (run
026): 36.1 ps for ``res_valid``, 45.6 ps for ``req_ready`` and 24.9 ps for ``s_axi_rvalid`` at SS, 22.5, 27.1 and
15.8 ps at TT, and 15.3, 20.2 and 10.7 ps at FF. It is not given for ``res_data``, the other AXI4-Lite outputs or
``scan_out``. Hold at the top on the block's outputs is therefore to be judged by timing the block flat with the
hand-off netlist, SPEF and SDC (Hand-off constraints), not on the models.

Scan
----

Sixteen chains of ASAP7 scan flops run from ``scan_in[n]`` to ``scan_out[n]``, with ``scan_en`` high in shift (10
ns). The flops have only an inverted output, so a chain of an odd number of flops returns its pattern inverted.
The alarm capture flop is outside the chains. Release 1.1's chains, which release 1.2 keeps (the chain list of
run 026's rebuild of release 1.1's base, with the pins of release 1.1's abstract; run 018's were the same):

=====  ===========  =====  =============  ==================  ===================
chain  clock        flops  returns        ``scan_in`` x (um)  ``scan_out`` x (um)
=====  ===========  =====  =============  ==================  ===================
0      ``clk``      881    inverted       10.572              10.956
1      ``clk``      882    as shifted in  27.324              27.708
2      ``clk``      882    as shifted in  44.124              44.508
3      ``clk``      882    as shifted in  60.924              61.308
4      ``clk``      882    as shifted in  77.724              78.108
5      ``clk``      881    inverted       94.476              94.860
6      ``clk``      882    as shifted in  111.276             111.660
7      ``clk``      882    as shifted in  128.076             128.460
8      ``clk``      882    as shifted in  191.628             192.012
9      ``clk``      882    as shifted in  208.716             209.100
10     ``clk``      881    inverted       225.756             226.140
11     ``clk``      882    as shifted in  242.844             243.228
12     ``clk``      882    as shifted in  259.932             260.316
13     ``clk``      882    as shifted in  276.972             277.356
14     ``clk``      882    as shifted in  294.060             294.444
15     ``axi_clk``  103    inverted       311.148             311.532
=====  ===========  =====  =============  ==================  ===================

The spare flops are outside every chain, with their scan enable and scan input tied low.

Spare cells
-----------

From release 1.1 the block holds 992 spare cells for metal-only changes, in 32 clusters along the north band and
down the west and east bands and every bank channel (the plan, Spare cells). Every input is tied low through a
tie cell of its own cluster, every output is open, and the spare flops are clocked from the ``clk`` tree. The
hand-off set lists each spare with its cell, place, orientation and tie nets (``clutha_hle_spares.csv``). A
metal-only change takes a spare off its tie net and wires its pins to the logic, and the top's sign-off then
times it as any other cell.

Release 1.2
-----------

Release 1.2 changes only metal and vias of release 1.1's block. Ten spares of cluster ``north3`` and two
base-cell inputs are wired to make the guarded ``alarm_seen`` clear and the new ``overflow_seen`` bit (the plan,
Release 1.2 metal-only change). Every cell, its place and orientation, the fill, the pins and the outline are
release 1.1's, and so are the clock tree and the scan chains. The 24 nets whose pins change are routed again on
M2 to M4, and every other net keeps its wires and vias exactly. The masks that change are those of M2, M3, M4,
V1, V2 and V3:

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

These are run 023's counts (``make patch-layers``), the release run of release 1.2, equal to run 022's. The masks of M1, M5 to M9, V4
to V8 and every base layer are release 1.1's. The abstract's 274 pins equal release 1.1's abstract, pin for pin
(``make patch-views``). In the hand-off list ``clutha_hle_spares.csv`` gains a column ``drives``, which names the
net on the output of each used spare. The register ``overflow_seen`` is a spare flop outside every scan chain.

Release 1.3
-----------

Release 1.3 is a new implementation of release 1.2's function that draws less power in its standard cells
(the plan, Release 1.3 power recovery). Every mask changes, base layers included: the cells, their places, the
clock tree, the scan chains and every wire are new. The outline, the macro places and orientations, the power
grid and bumps, the pins, the clocks and their periods, the modes, the latency, the rate and the alarm figure
stay release 1.2's. The abstract's 274 pins are compared with release 1.1's, pin for pin, with ``make
pins-check``, which reads the committed copy of release 1.1's pins in ``tests/cases``. ``overflow_seen`` is an
ordinary register in a scan chain. The block has 193 clock gates in place of 18, each with ``scan_en`` on its test
enable, so the scan chains' members and order differ from release 1.2's (Scan gives the new table once
release 1.3 is built).

The power groups of the top's budget change as follows. Release 1.2 draws 160.65 mW at the workload in sign-off
(run 023), of which the standard cells take 31.63 mW (clock 12.08, sequential 13.33, combinational 6.22) and the
macros 129.02 mW. The macros' figure rests on the kit's abstract SRAM views, which charge every clock edge
whatever the enable does, and is an estimate. Release 1.3's figures come from its release run, which has not
been made; its development figures are in the plan.

Supplies
--------

The block has three supplies. The chip feeds them through bumps on the block's M9 straps, which are the pins
of the block's supply ports and of the abstract.

==============  =================================  =============================================  =====
net             use                                M9 straps, 1.6 um wide (left edges)            bumps
==============  =================================  =============================================  =====
``VDD``         logic and SRAMs, 0.7 V             x = 4.06 + 10.8k um, y 4.06 to 156.86 um       75
``VSS``         ground of the core and the sensor  x = 9.46 + 10.8k um, y 9.46 to 151.46 um       73
``VDD_SENSOR``  the sensor alone, 0.7 V, 1.5 mW    x = 155.26 and 166.06 um, y 36.46 to 48.86 um  1
==============  =================================  =============================================  =====

Over the sensor the ``VDD`` straps from x = 144.46 to 176.86 um stop at y = 16.46 um and start again at 68.86 um,
and the ``VSS`` straps continue across it. Each bump is a 10 um pad centred on a strap of its own net. ``VDD``
rows lie at y = 7.56, 29.16, 50.76, 72.36, 93.96, 115.56 and 137.16 um with pads at x = 4.86 + 32.4k um and
at 307.26 um, and ``VSS`` rows at y = 18.36, 39.96, 61.56, 83.16, 104.76, 126.36 and 153.36 um with pads at
x = 21.06 + 32.4k um and at 10.26 um, for k = 0 to 9. The pads that would reach into the sensor's keep-out are left out (``VDD`` at x = 166.86 um in
the rows at 29.16 and 50.76 um, ``VSS`` at 150.66 and 183.06 um in the rows at 39.96 and 61.56 um). The
``VDD_SENSOR`` bump stands at (156.06, 44.16) um.

The block holds its own static drop to 2% (14 mV) on each supply, from the bumps to the cells. Drop in the
package, the bumps and any top metal comes out of the chip's budget on top of that. Sign-off feeds each bump at
points 2.5 um apart along the strap under it (``signoff/clutha_hle.sources.toml``, written by ``make sources``),
and only where the pad lies over its strap. The pads of the ``VDD`` row at 7.56 um, the ``VSS`` row at 153.36 um
and the ``VDD`` pad at (166.86, 72.36) um reach past their straps' ends, so they feed the strap over part of the
pad only. Sign-off's drop on release 1.2 (run 023) was 1.11% on ``VDD``, 1.09% on ``VSS`` and 0.49% on
``VDD_SENSOR``. Release 1.0 (run 018) read the same percentages, 7.76 mV at the east two-port macro on ``VDD``,
7.61 mV at the west two-port macro on ``VSS`` and 3.43 mV on ``VDD_SENSOR``; run 023's record does not give
where its drop is worst.

The floorplan gives each supply a port of its own net, ``VDD``, ``VSS`` and ``VDD_SENSOR``, whose pins are the
net's M9 straps (34, 35 and 2 shapes; the ``VSS`` straps are joined across the sensor). The DEF and the GDS
therefore carry the three supply pins with their labels on M9, and the abstract takes its supply pins from the
ports. The netlist without supply pins (``clutha_hle.v``) keeps the RTL's ports, and ``clutha_hle_supplies.v``
adds the three supply ports.

Sensor
------

The thermal and droop monitor is a 24 x 24 um macro at (149.04, 32.16) um with a 5 um halo, so its keep-out runs
from x = 144.04 to 178.04 um and y = 27.16 to 61.16 um. Inside the keep-out the block places no cells, routes no
signal over the sensor on M1 to M7, and carries only the ``VDD_SENSOR`` and ``VSS`` straps on M8 and M9. The
abstract closes M8 and M9 over the keep-out apart from those supply pins, and the top must put no bump there other
than the ``VDD_SENSOR`` bump. ``VDD_SENSOR`` feeds the sensor alone and shares ``VSS`` with the core.

Views
-----

``make views`` writes the views into ``views/`` of the build folder, from the final database, its extraction and
its GDS.

===========================  ==================================================================================
file                         content
===========================  ==================================================================================
``clutha_hle.gds``           a link to the GDS that sign-off judged, top cell ``clutha_hle``
``clutha_hle.lef``           the abstract: outline, signal pins, supply pins on M9 and obstructions
``clutha_hle_SS.lib``        timing models of func mode at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
``clutha_hle_TT.lib``        (0.77 V, 0 C), one cell ``clutha_hle`` each
``clutha_hle_FF.lib``
``clutha_hle.v``             the final netlist, without taps, fill and supply pins
``clutha_hle_supplies.v``    the same netlist with ``VDD``, ``VSS`` and ``VDD_SENSOR`` ports and every
                             cell's supply pins
``clutha_hle_SS.spef``       links to the extracted parasitics, the same file for every corner, since the
``clutha_hle_TT.spef``       kit has one set of extraction rules
``clutha_hle_FF.spef``
``clutha_hle_func_SS.sdc``   the block's constraints in func mode at SS, TT and FF, resolved for hand-off
``clutha_hle_func_TT.sdc``   (see Hand-off constraints)
``clutha_hle_func_FF.sdc``
``clutha_hle_shift_SS.sdc``  the same in shift mode
``clutha_hle_shift_TT.sdc``
``clutha_hle_shift_FF.sdc``
``clutha_hle_model.sdc``     the func SDC at SS without ``set_driving_cell``, from which the models are written
``clutha_hle_spares.csv``    the spare cells as placed, one a line (``instance``, ``cell``, ``x_um``, ``y_um``,
                             ``orientation``, ``tie_nets``)
``thermal_droop_monitor.*``  the sensor's abstract (``.lef``), its Liberty at SS, TT and FF (``_SS.lib`` and
                             the others) and its black-box stub (``.v``), as the block was built with them
``clutha_hle.sha256``        checksums of the files above
===========================  ==================================================================================

Each model is written in an OpenROAD session with only its corner loaded, so that no delay of another corner
enters it. The SDC for the models leaves out ``set_driving_cell``, because ``write_timing_model`` counts the input
buffer on the clock port into every arc. Written from the func SDC as it stands, the SS model of run 006 moved
its ``clk`` arcs by 64 to 72 ps and failed the model check on five of its six arcs.

The models set aside the SDC's derates, uncertainty and output loads, and the top applies its own. They hold the
setup and hold of every input and the clock to output of every output, in tables over the output load. In func
mode ``scan_en`` is held low, so it has no arc, and the shift timing of the scan ports is given by the shift SDC
alone. The SDCs are meant for timing the block flat, on its netlist and SPEF, each with the Liberty of its
corner.

In shift mode ``scan_en`` holds the SE pin of every clock gate at 1. The kit's Liberty gives the clock gates'
CLK to GCLK arcs a ``when`` condition, and OpenSTA with that Liberty then passes no clock edge through a gate, so
every register behind a gate goes untimed in shift mode. On run 021's block at FF, 4,944 of the 13,510
registers had no clock arrival in shift mode, and the worst shift hold read 9.95 ps against sign-off's 8.88 ps.
A top that times the block in shift mode should read the clock gates' arcs without the open-gate condition. From
release 1.3 on, the block's own shift-mode sessions (the final report, the hand-off check and the SDC
resolution) read copies of the kit's sequential Liberty in the build folder with that condition taken off
(``scripts/clock_gate_liberty.py``), and ``make check-clocked`` fails when any register has no clock in either
mode. On run 021's block the copies clock all 13,510 registers and give sign-off's shift figures (setup
5461.41 ps at SS, hold 8.88 ps at FF).

The views are built after ``make final gds``::

    make views              # the views of build/clutha_hle
    make model-check        # each model against the block, at SS, TT and FF
    make model-check-test   # the FF model checked as SS, which must fail
    make model-tables       # the clock and port tables above, from the models
    make handoff-check      # the resolved SDCs against the block's own, at SS, TT and FF
    make handoff-check-test # two broken copies of the func SDC at SS, which must fail

``BUILD_DIR`` selects another build folder. The views read the final files by their content and start no stage
of the flow, so a run's ``6_final.odb``, ``6_final.spef``, ``6_final.v``, ``6_final.gds`` and
``6_final_spares.csv`` copied into a folder of their own are enough. Without the spare-cell list, or with one
that lacks its columns or its rows, ``make views`` fails. The GDS and SPEF are links into the build folder, to
be copied with ``cp -L``.

The model check times six arcs of each model in a top of its own and compares them with the block timed on its
netlist and SPEF at the same corner, without derate or uncertainty on either side. Each arc must agree within 2
ps, or within 1% where that is more. The arcs are the setup of ``req_valid``, the hold of ``req_data[78]``, the
clock to output of ``res_valid`` and ``req_ready``, the setup of ``s_axi_wvalid`` and the clock to output of
``s_axi_rvalid``. Release 1.2.1's models passed at SS, TT and FF, every arc within 0.7 ps (run 026), as
release 1.2's did (run 023); in release 1.0 (run 018) every arc agreed within 0.8 ps at every corner. In run 006 the FF model checked as
SS failed on all six, by 41.9 to 281.0 ps (``make model-check-test``).

Hand-off constraints
--------------------

The block's own SDCs take their port budgets from the sign-off procedures, which name as reference pin of each
budget the clock pin of the register whose clock arrives nearest the mean arrival of its clock. Sign-off reads
each mode's SDC in a session of its own for each corner, after the extracted parasitics and with the clock trees
built, and the procedure picks the register afresh in each session. The registers picked differ from corner to
corner and from mode to mode, so the hand-off holds one SDC for each mode and corner. ``make views`` reads each
in the same way on the final database and writes it out with every budget against the register so picked.

A hand-off SDC sources nothing and reads no variable of the flow. It holds both clocks with their uncertainty,
propagated, the derates (doubled on the memories), the case analysis on ``scan_en``, the ``BUFx2`` driving cell
and 10 fF load on the ports, and every port budget against its named reference pin. In func mode it also holds
the 300 ps bound on the alarm's net with its hold false path, and the 300 ps bound on the leg from the alarm's
capture flop to the synchronizer's first stage. Release 1.2.1's hand-off SDCs hold both (run 026); release 1.2's
hold only the first. The comments of the block's SDCs are kept, among them the
written reason of each exception, and a comment gives each reference pin's arrival and the mean at the corner.
The names are those of ``clutha_hle.v``.

``make handoff-check``, which ``make signoff`` runs after the views, times each mode at SS, TT and FF twice, each
time in a session of its own. The first reads the final database and its SPEF in OpenROAD with the block's own
SDC, as sign-off does. The second reads the hand-off set alone in OpenSTA (``clutha_hle.v``, the corner's SPEF
and resolved SDC), with the kit's NLDM Liberty at the corner, the memories' Liberty and the sensor's Liberty from
the views. A mode and corner passes when the worst setup and hold slack and the setup and hold slack of every
endpoint agree within 0.5 ps, and the check prints one PASS or FAIL line for each with both worst figures. A
missing file, a name that matches nothing and a session that stops all fail. ``make handoff-check-test`` gives
the check two copies of the func SDC at SS, one with the ``clk`` budgets moved to a register whose arrival is 1
ps off the reference and one with the reference register renamed, and both must fail.

Reference cells
---------------

The GDS holds the memories and the sensor only as references, because the kit has no layout for them. Each is
an empty cell under the name below, placed by the block, and the top must merge the macro's own layout into the
cell of exactly that name.

==========================  =========  ===================================================
cell                        instances  use
==========================  =========  ===================================================
``fakeram_256x64``          8          tag memory of each bank
``fakeram_256x128``         8          locator memory of each bank
``fakeregfile_64x64``       2          digest queue and reorder buffer
``thermal_droop_monitor``   1          the thermal and droop monitor (``u_sensor``)
==========================  =========  ===================================================

Sign-off
--------

Release 1.2.1's complete sign-off (run 026) passes every check in func and shift mode at SS, TT and FF, with
nothing on the pending list, and its release bars pass: setup +17.2 ps (SS) and hold +8.5 ps
(FF) at worst, port-register skew 23.2 ps, clock-pin slew 42.37 ps at TT, and static drop under 1.2% on each
supply, as release 1.2's (run 023). Its func SDC bounds the alarm's net and the leg from the capture flop to the
synchronizer's first stage (the plan, Budgets), whose slack is 69.2 ps at SS and 191.6 ps at FF (run 026); its
hand-off check passes every mode and corner with every endpoint slack equal. Timing through the SRAMs rests on their
typical-only views, and the sensor's TT and FF views are assumed (Thermal and droop monitor views), so those paths are
estimates.
