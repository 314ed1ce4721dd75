Clutha-HLE plan
===============

Clutha-HLE is the linear-probing hash lookup engine of one table shard of the key-value cache offload ASIC.
It hashes each 64-bit key digest to a start slot in an 8,192-slot table, reads the probe run from eight SRAM
banks, and returns the locator of the first matching slot, in request order. The engine is implemented flat in
ASAP7 at 1.06 GHz (943 ps). It contains 18 SRAM macros, one black-box sensor macro and about 48,000 standard
cells. What is seen at the ports and in the registers is specified in the Clutha-HLE interface document. This
document gives the organization, pipeline, floorplan, clocking and power, and derives their sizes and margins.

Table organization
------------------

Slot index s has 13 bits. The table row is s[12:2] (2,048 rows of four slots), the bank is s[4:2], and the
bank row address is s[12:5] (256 rows per bank). Consecutive rows therefore sit in consecutive banks. A probe
run of L slots (1 to 16) spans at most five rows, which always sit in five different banks, so one lookup reads
each bank at most once.

Each bank holds a tag macro and a locator macro, both addressed by the bank row:

===================  ===========  =========================================================
macro                word         contents
===================  ===========  =========================================================
``fakeram_256x64``   64 bits      four slot words, slot k in bits 16k+15:16k, {occupied, fingerprint[14:0]}
``fakeram_256x128``  128 bits     four locators, slot k in bits 32k+31:32k
===================  ===========  =========================================================

Units
-----

======================  =====================  ==========================================================
unit                    module                 contents
======================  =====================  ==========================================================
request ingress         ``request_ingress``    request port register, opcode decode, digest queue (64
                                               entries, payload in a two-port macro, 16 header bits in
                                               flops beside it) with bypass when empty, row-write beat
                                               assembly, credit-based ``req_ready``
hash                    ``hash_unit``          28 x 64 XOR matrix in flops, expanded from the seed in 28
                                               cycles, two pipeline stages
run splitter            ``run_splitter``       segments of one run (bank row, slot mask, segment index),
                                               window entry and sequence number, per-bank credits, write
                                               segments
bank unit (x8)          ``bank_unit``          six-entry segment queue, one 192-bit write-data register,
                                               coalesce-and-issue, both macros read together, capture
                                               flops beside the macros, four-slot compare, clear sweep
probe window            ``probe_window``       ``WINDOW_ENTRIES`` entries allocated in any order, up to
                                               eight segment results a cycle, earliest decisive segment
resolver                ``lookup_resolver``    one completed entry a cycle, oldest first, result word
reorder buffer          ``reorder_buffer``     64 sequence numbers, results not yet due in a two-port
                                               macro, bypass for the next one due, output skid
registers               ``control_registers``  configuration, status and counters, core domain
AXI4-Lite slave         ``axi_lite_slave``     protocol logic on ``axi_clk``, one read and one write at a
                                               time
sensor interface        ``sensor_interface``   configuration drive flops, code capture flops, alarm
                                               capture and synchronizer
======================  =====================  ==========================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_tag``, ``sram_locator``, ``sram_two_port``,
``clock_gate``, ``sync_cell``, ``alarm_capture``).

Banks
~~~~~

A bank issues the segment at the head of its queue every cycle. A read segment whose row equals the row held in
the capture flops, with no write to that bank since, is served from them without an SRAM access, so overlapping
runs share one fetch. Any other read fetches the row from both macros. The capture flops are clocked through a
clock gate enabled by the registered fetch enable, so they load only on the edge after a fetch and their D
inputs come straight from the macros. The issue decision depends on the queue head and on the held row, which
makes it a one-cycle loop inside the bank channel.

Write segments keep their queue order and no read is served across a write to its row. The splitter sends a
second write to a bank only after the first has issued, so one write-data register serves each bank. After each
core reset every bank writes zero to its 256 tag rows (256 cycles) before ``req_ready`` rises.

The compare examines the four slots of the row in slot order under the segment's mask. The first slot that is
unoccupied, or occupied with the lookup's fingerprint, decides the segment (miss or hit). The window keeps, for
each lookup, the decisive segment with the lowest segment index, and the lookup completes when every segment
has returned.

Pipeline and latency
--------------------

Edges are counted from the edge that loads the request port register (E0).

=====  ====================================================  ================
edge   register loaded                                       place
=====  ====================================================  ================
E0     request port register                                 west edge
E1     hash stage 1, partial parities (queue bypass)          west
E2     start slot and fingerprint                            west
E3     segments, window entry, sequence number               west
E4     bank queue entry (wire station)                       bank channel
E5     SRAM access, address from the queue head              bank channel
E6     capture flops                                         beside the macros
E7     segment result                                        bank channel
E8     window input register (wire station)                  east
E9     window entry state, completion                        east
E10    resolver output                                       east
E11    result port register                                  east edge
=====  ====================================================  ================

This gives 11 cycles against the specification's limit of 13, which leaves two cycles for wire stations that
placement may show to be needed. A malformed lookup takes a window entry and a sequence number but no bank
segment. Its completion passes through a delay line that matches E3 to E9, so it resolves in order and uses the
reorder bypass like any other lookup.

Throughput
~~~~~~~~~~

One lookup per cycle gives each bank at most one segment per cycle, and every bank issues one segment per
cycle, so banks never limit the rate of lookups. The limits are the credit loop, the window and the sequence
numbers. The credit loop is four cycles (credit taken at E3, entry written at E4, issued at E5, credit back at
the splitter at E6, usable at E7), and each wire station added on the segment trunk or the credit return adds
one. Six queue entries cover the loop with two wire stations to spare, so a repeated key, which sends a segment
to the same five banks every cycle, never stalls the splitter. A window entry lives from E3 to E10, about eight
cycles, so eight entries carry one lookup per cycle. Since no bank ever receives more than one segment or row
write a cycle, no backlog builds, and no run of the testbench has held more than eight entries at once. The
window has 24, the smallest size that the requirements allow. A sequence number lives from E3 until the result is transferred, at least nine cycles, which
64 numbers cover with margin for result back-pressure.

Memories
--------

==========================  ================  =========  ============================  ===========================
macro                       size              instances  use                           place
==========================  ================  =========  ============================  ===========================
``fakeram_256x64``          16.72 x 42.0 um   8          tag rows                      top of each bank column
``fakeram_256x128``         16.72 x 84.0 um   8          locator rows                  bottom of each bank column
``fakeregfile_64x64``       8.36 x 28.0 um    2          digest queue, reorder buffer  west edge, east edge
``thermal_droop_monitor``   24 x 24 um        1          thermal and droop sensor      gap between banks 3 and 4
==========================  ================  =========  ============================  ===========================

The fakeram pins are on the west edge on M4 in orientation R0. Only R0 and MY are used, so the pins face the
bank's channel. The kit's behavioural models cannot serve (they OR each write into the old word, drive X after
an idle cycle, and the register file's model has the wrong ports), so the project's own models are used in
simulation. They write plainly and give read data only in the cycle after a read access, so a capture flop that
loads at the wrong time shows X. The fakeram timing views are typical only, so they take the 10% typical-view
derate. SRAM read data is 218 ps after the clock, 240 ps with the derate, and goes into a capture flop with
nothing in front, which leaves about 650 ps of the period unused on that path.

Clocks, resets and modes
------------------------

``axi_clk`` comes from the chip's divider, and its rising edges coincide with every second ``clk`` edge at the
block boundary. The two clocks are related, and every path between them is timed with one core period. Both
trees are built with matched insertion delay. The AXI4-Lite slave is the only logic on ``axi_clk``. It passes
each access to the core-domain registers over a four-phase handshake in which each side holds its outputs until
the other has answered, so no synchronizer is needed and the phase of ``axi_clk`` against a core-domain event
does not matter.

Each reset input is registered once at the boundary, and that register resets its domain. Only control state is
reset: valid bits, pointers, credits, counters, state machines and configuration. Datapath registers have no
reset (capture flops, queue and window data, write-data registers and the hash matrix), so the capture flops
keep nothing in front of them. Ready outputs are registered and fall at the edge that first samples the reset
low.

The sensor alarm is asynchronous and may be of any width. It sets the alarm capture flop asynchronously, and a
two-flop synchronizer beside the sensor takes the flop's output. The alarm's net is bounded to 0.3 ns, and so is
the leg from the capture flop to the synchronizer's first stage, with the flop's clock-to-output and the stage's
setup (Budgets). The
synchronized level crosses the die to the ingress as an ordinary timed path into the ``req_ready`` register, so
``req_ready`` is low from the third edge after the alarm rises. The capture flop is cleared once the
synchronized level is high and the alarm is low, and its set is blocked while ``scan_en`` is high.

=======  ===============================  ==============================
mode     clocks                           ``scan_en``
=======  ===============================  ==============================
func     clk 943 ps, axi_clk 1886 ps      0
shift    clk and axi_clk 10 ns            1
=======  ===============================  ==============================

Scan uses 16 chains of ASAP7 scan flops, swapped and stitched by the project's own scripts after synthesis.
Chain 15 holds the ``axi_clk`` flops. No chain ends on a synchronizer's first stage. The alarm capture flop has
an asynchronous set, which no ASAP7 scan flop has, so it stays outside the chains. Clock gates are ICG cells
behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.

Floorplan
---------

The outline follows from the synthesized area. The requirements ask for a rectangle twice as wide as tall at 52%
starting utilization. With 17,898 um2 of macros and 7,945 um2 of standard cells (54,001 cells at 24 window
entries, the ABC buffers included), the core needs 49,700 um2. A core margin of 2.16 um (eight rows) gives a die
of 321.84 x 160.92 um (51,790.5 um2) and a core of 317.52 x 156.60 um, at 52.0%. The height is the smallest whole
number of 0.27 um rows whose core, at twice the height in width less the margins, holds the synthesized area at
52%: (2h - 4.32)(h - 4.32) >= 49,700 um2 gives h >= 160.88 um, and 596 rows make 160.92 um. This outline was
frozen with the RTL and is written into the flow as numbers (``flow/clutha_hle/setup.tcl``), so that a new
synthesis cannot move it; the flow still reads the synthesized area and reports the utilization it gives. The
specification's goal for the outline is at most 52,000 um2.

The bank row lies along the south edge of the core. Each bank is a column of its locator macro (84 um) under its
tag macro (42 um), 126 um tall and 16.72 um wide. Banks pair up around a shared logic channel: the even bank is
mirrored (MY) and the odd one is not (R0), so both columns turn their M4 pins to the channel between them, and
neighbouring pairs abut back to back. The channel holds the two bank units. One bank unit is 216 um2 after
synthesis, 310 um2 with its scan flops and an allowance of 15% for the clock tree and repair. Two of them at no
more than 55% density over the 126 um height need 8.9 um, and the 2 um halos on either side make 12.9 um. The
channel also takes logic of the shared units, port and repair buffers, the gated clock trees and hold buffers:
at 15.012 um the channels stood at 53.3% after placement (run 007) and at 58.1 to 63.0% once routed (run 006). The
channel is therefore set at 18.036 um (an 18 um minimum snapped to the placement grid), 14 um between the halos,
where the bank units alone stand at 35%. The global placer still spreads every cell to its target density of 50%,
which took the wider channels to 49.6 to 52.0% after placement and 59.7 to 62.3% after the tree stage (run 009),
so a partial placement blockage over each channel aims the global placer at 35% there. It is removed before
legalization. The channels then stand at 31.3 to 40.2% after placement and up to 48.7% after the tree stage
(run 011).

The sensor sits in a gap of 34 um (24 um and two halos of 5 um) between the second and third pair, in the middle
of the bank row, where the SRAM power is densest. Its signal pins face north, toward the logic. A placement
blockage covers the sensor and its 5 um halo, and routing obstructions on M1 to M7 cover the sensor up to just
below its pins, so cells and signal wires stay off it. The bank row is 4 x 51.476 + 34.43 = 240.34 um wide (the
sensor gap holds one extra 0.432 um step for its grid) and is centred, which leaves bands of 38.6 um on the west and east for the ingress, hash and splitter (west) and for
the window, resolver and reorder buffer (east), and a band of 30.6 um over the bank row. The two register files
sit on the west and east edges just below the stream pins, the digest queue by the request pins and the reorder
buffer by the result pins, with their pins turned to the logic.

==========================  ======  ===============================================================================
pins                        edge    order
==========================  ======  ===============================================================================
``req_*``                   west    centred on the core's middle height, M4, 0.384 um pitch
``res_*``                   east    centred on the core's middle height, M4
``s_axi_*``                 north   write channel, then the clocks, resets and ``scan_en``, then the read channel, M5
``scan_in``, ``scan_out``   north   each chain's pair side by side, eight pairs on either side of the AXI pins
==========================  ======  ===============================================================================

Signals route on M1 to M7 (M2 to M7 for the router), and M8 and M9 carry power alone. The memories obstruct M1
to M4, so a signal crosses the bank row on M6 eastward or westward and on M5 or M7 northward or southward. The
global router therefore holds back a quarter of the tracks on M2 to M4, for the detailed router's pin access, and
none on M5 to M7. With a quarter held back on every layer, it sent the nets that cross the bank row north through
a channel and back, and the global-route stage lost 110 to 270 ps of setup (runs 013 to 017).

Spare cells
-----------

Spare gates allow a metal-only change after tape-out. They stand in 32 clusters of 31 cells each, 992 cells and
123.2 um2 in all, about 1.3% of the standard-cell area of the placed block. Each cluster holds the same mix, in
LVT like the block's registers:

==========================  ========  ============================================================
cell                        count     use
==========================  ========  ============================================================
NAND2xp5, NAND2x1           2, 2      two-input NAND
NOR2xp33, NOR2x1            2, 2      two-input NOR
INVx1, INVx2, INVx4         2, 2, 1   inverters
BUFx2, BUFx4                2, 1      buffers
AO22x1, AOI22xp5            2, 2      and-or, also a two-way multiplexer with an inverter
XOR2xp5                     2         parity and compare
SDFHx1, SDFHx2              3, 2      scan flops of the kind the block uses
TIELOx1                     4         ties, at most 16 spare inputs each
==========================  ========  ============================================================

Eight clusters run along the north band, 39.7 um apart. Each of the west and east bands and each of the four
bank channels holds a column of four, 31.5 um apart, so no point of a band or channel is more than about 20 um
from a cluster. A channel's four clusters add 15.4 um2, or 0.9 points of its density, against the rule of 55%.
A cluster spreads over rows of at most 6 um, so it fits between a channel's halos (14 um).

The spares are placed before global placement as fixed cells on free sites next to each cluster's centre, and
global placement works around them. Every input is tied low through the cluster's own tie cells, and every
output stays open. The gates and the ties are marked dont_touch, so no repair step removes, resizes or swaps
them. The spare flops are different: their clock pins join the ``clk`` net before placement, so the tree builder
takes them as registers and clocks them from the nearest leaf, balanced with the rest. A spare flop therefore
needs only its data and output wired in a metal-only change. It is marked dont_touch once the tree is built,
since the tree builder stops on a dont_touch sink. No scan flop of the kit has a reset pin, and the block's
resets are synchronous, so a spare flop takes its reset through a spare AND-OR or NOR gate in front of D, fed
from the reset register of the unit it joins. Its scan enable and scan input stay tied low, outside every chain,
and a spare flop on the ``axi_clk`` side is moved to that tree's nearest leaf by rewiring its clock pin.

The flow records the spares as placed (``3_place_spares.csv``) and writes the list from the final database
into the hand-off set. An own check reads the final database against both: every spare present, of its cell and
at its place, fixed, its outputs open and its inputs on its own tie nets.

Clock trees
-----------

The ``clk`` tree is an H-tree of BUFx16f, BUFx12 and BUFx8 buffers, built by the tree builder over the whole
core with the macros ignored as obstructions. Every buffer of the ungated trees that drives other tree buffers
from the bank row is then moved straight up to the first row of the north band, so that the trunk runs in the band and only the last
branches go down the channels, before the tree is legalized. Built over the bank row and left there (run 008),
its branches crossed the macros, where only M5 to M7 are free, and the global router took them round through the
band. A tree that routes around the macros moved its branch points into the channels and came out 150 ps later
at the east end than at the west (run 006). A gated sub-tree stays below its gate, in the channel: lifted with the
rest, bank 5's write-data tree ran up to the band and down again and set the late end (run 012b, 116 ps after the
mean).

The tree builder clusters registers up to 50 um across without regard to the macros, so a leaf can take
registers from the channels on both sides of a macro. Such a leaf, one with a register more than 25 um from its
buffer and a gap of over 5 um between its registers, is split at the widest gap: the far part gets a buffer of its
own, of the same cell and fed from the same net. Run 013b's worst clock-pin slew (107.63 ps at TT) was on one such
leaf; on run 013's placement the split took 38 leaves, and no register leaf reaches over 31.2 um (tree probes in the
record of runs 014 and 015). Routed, run 018's worst clock-pin slew is 27.47 ps at TT.

The channel bottoms hang 120 um of branch below the band and come out late, so the tree is balanced afterwards:
every branch whose registers all arrive more than 40 ps ahead of the late end (the 99th percentile of the register
arrivals at SS) gets a chain of BUFx4 in front of its driver, in rounds, until no branch can take a whole buffer
more. Run 013 needed 19 such buffers.

Each of the 193 clock gates is moved to the centroid of its registers before the tree is built, and each gated
net gets a buffered tree of its own below the gate (Release 1.3 power recovery, Clock tree). The memories' and the sensor's clock pins are taken off the net before the tree is built and, once it is
balanced, each is fed by a buffer of its own from three levels above its nearest register leaf, so that they are
clocked a little early and their 50 ps of hold is met with few cells. Balanced with the macros already on the
tree, they came out 121 ps ahead of the registers that feed them (run 010). A BUFx16f stands at the ``clk`` port,
since the port's driving cell took 80 ps and 165 ps of slew on the wire to the root (run 006).

The ``axi_clk`` tree is built alone and comes out about 400 ps earlier than ``clk``. A chain of BUFx2 pad buffers
at its port makes up the difference, added in rounds and legalized after each round until both means agree within
half a buffer.

The tree is judged by ``make clock-report`` at SS over every register sink:

==========================  ========  ===========================  ===========================
figure                      plan      run 018, tree stage          run 018, routed
                                      (placement estimate)         (extracted)
==========================  ========  ===========================  ===========================
``clk`` skew                60 ps     81.1 ps                      94.4 ps
``clk`` mean insertion      300 ps    354.2 ps                     372.2 ps
``axi_clk`` mean against    20 ps     8.3 ps early                 8.3 ps early
``clk``
port registers from the     47.15 ps  not measured                 31.4 ps
mean
clock-pin slew              60 ps     not measured                 31.2 ps (SS)
==========================  ========  ===========================  ===========================

The routed tree misses the plan's skew by 34 ps and its insertion by 72 ps. The late end is set by the channel
bottoms, which hang 120 um of branch below the band, and routing spreads the tree further than the placement
estimate that the balance reads. Run 013b, before the leaf split and with the global router's old reserve, read
122.2 ps of skew, 378.7 ps of mean insertion and 111.9 ps of clock-pin slew.

Power grid
----------

The grid runs from the M1 and M2 rails through straps on M5 (0.12 um every 5.4 um), M6 (0.288 um every 5.4 um),
M7 (0.544 um every 10.8 um), M8 and M9 (1.6 um every 10.8 um) to the bumps. The SRAMs' M4 supply pins are joined
by M5 straps of their own every 2.7 um over each macro. The M6 straps were added to the stock grid, and the M6 to
M7 vias use the kit's cut pitch, because the bank row draws about 2.6 W/mm2 from its macros, which the rails and
sparse vias alone cannot carry within 2%.

The bumps stand in rows that alternate VDD and VSS. Within a row they are 32.4 um apart (three M9 pitches, on
straps of their own net), and the rows of each net are 21.6 um apart over the bank row and 32.4 um apart over the
north band, where the power density is lower. Each bump is a 10 um pad feeding the M9 strap under it every
2.5 um, where the strap runs. pdngen ends each M9 strap at the outermost M8 strap of its own net (``VDD`` at
4.06 and 156.86 um, ``VSS`` at 9.46 and 151.46 um) and stops the core ``VDD`` straps short of the sensor's grid,
so the bumps of the first and last rows, the sensor's and one beside the sensor feed fewer points. A row whose
end leaves more than half a bump pitch to the core edge gets one more bump a strap pitch further out, inside the
die, since the two-port macros at the ends of the bank row draw 7.8 mW each in sign-off (the kit's Liberty power
and the limits' 2 mW). These are the ``VSS`` bumps at x = 10.26 um and the ``VDD`` bumps at x = 307.26 um,
148 core bumps in all (75 ``VDD``, 73 ``VSS``). The sensor has its own supply, ``VDD_SENSOR``, on M8 and M9
straps over its area, which take the places of the core VDD straps that cross it, and one bump of its own. Its
ground is the core's VSS, joined across it.

A core M5 strap that comes within its spacing (0.072 um) of a macro halo is cut over the whole height of the
macro, so the regular pattern leaves some row ends far from the next strap of a net: up to 5.4 um on the current
floorplan (``VDD`` at the west end of the channel between banks 4 and 5, ``VSS`` at the west end of the channel
between banks 2 and 3). Every row end without a strap of a net within 1 um therefore gets one of its own, at
least 0.1 um inside the row and one track clear of the regular straps. That is 17 straps at 9 of the 14 row ends,
and every row end then has a strap of each net within 0.9 um. The macro grids stop 1.8 um above and below their
macros, short of the 2 um row halo, so that the core straps reach the rails of the first row above the bank row.
With the full halo the first ``VDD`` rail over each bank column had no strap and was fed along about 35 um of
rail from the channels.

The two register files draw 7.8 mW each in sign-off on 8.36 x 28 um, about 33 W/mm2, the densest load of the
block, and the core grid fed each from one side. The nearest ``VSS`` M7 strap of the east one runs just beyond
its west edge, so its current crossed the macro on M6 and on its own M4 pins. Each has a grid of its own, with M5
every 1.35 um, M6 every 2.7 um and an M7 strap of each net every 2.7 um, joined to the core's M8 straps. These
take 39% of M7 and 23% of M6 over the two macros.

The drop budget is 2% of 0.7 V, 14 mV on each supply. It is shared out by layer so that each part of the grid
can be sized alone: 3 mV from the bumps through M9 and M8, 3 mV in M7 and M6, 4 mV in M5 and the via stacks down
to the rails, and 4 mV along the M1 and M2 rails between M5 straps. The sensor's supply carries only its own
1.5 mW, on straps over a 24 um macro, and is held to the same 14 mV.

The drop is analysed on the placed database (``make ir``) with the macro powers that sign-off uses, each
macro's own Liberty power at TT plus the locked limits' ``power.macro_mw`` (6.0 mW a tag macro, 8.0 mW a locator
macro, 7.9 mW a register file, 1.5 mW the sensor, 129.3 mW in all), a vectorless estimate for the standard cells
(input activity 0.1) and the bumps' feed points as sources. On the current floorplan, in the build folder
``hb_grid``, the grid of run 006 and this grid were each placed once, and ``make ir-test`` puts the grid of run
006 on the placement made with this grid:

==============  ======================  ======================  ======================
net             grid of run 006, its    grid of run 006, this   this grid
                own placement           grid's placement
==============  ======================  ======================  ======================
``VDD``         15.96 mV (2.28%)        13.60 mV (1.94%)        7.40 mV (1.06%)
``VSS``         15.38 mV (2.20%)        15.37 mV (2.20%)        7.08 mV (1.01%)
``VDD_SENSOR``  2.71 mV (0.39%)         2.71 mV (0.39%)         2.71 mV (0.39%)
==============  ======================  ======================  ======================

With the grid of run 006 the worst ``VDD`` point was on the first row above bank 2 (96.8, 130.4 um), where the
drop follows the cells placed on that row, and the worst ``VSS`` point at the east register file (315.5, 48.6 um).
With this grid they lie in the channel between banks 2 and 3 (117.6, 104.0 um) and at the west register file
(6.3, 48.6 um), no metal layer holds more than 22% of the worst drop on either net, and the vias hold 28%
(``VDD``) and 34% (``VSS``). With the grid of run 006 on its own placement the M1 and M2 rails held 22% each on
``VDD`` and M6 held 34% on ``VSS``.

Sign-off's ir item, on run 006's routed layout with its workload, gave 1.82% on ``VDD``, 2.21% on ``VSS`` and
0.49% on ``VDD_SENSOR``. Its other ``VSS`` point, the row end beside bank 5 where a ``BUFx16f`` drew 60 uW at the
end of 5.3 um of rail, does not show in the vectorless estimate, and the row-end straps remove its cause. Sign-off
has not judged this grid, because its ir item needs a routed run.

The floorplan gives each supply a port whose pins are its M9 straps, so the database, the DEF and the GDS carry
the ``VDD``, ``VSS`` and ``VDD_SENSOR`` pins and their labels, and the netlist without supplies keeps the RTL's
ports. The ports were added to run 006's routed database and judged by sign-off (``--only design,grid,lvs,drc``):
all four pass, and lvs finds the label of each of the 274 ports on its pin. Sign-off's ir item still feeds each
net at the bumps' feed points (``power.sources``) and not over the new pins, since on the same database it gave
the same 1.82%, 2.21% and 0.49% as run 006.

Budgets
-------

=====================  ================================================================
item                   budget
=====================  ================================================================
period                 clk 943 ps, axi_clk 1886 ps, shift 10 ns
uncertainty            setup 28 ps, hold 8 ps, with 5% OCV on cells and nets
corners                setup and hold at SS (0.63 V, 100 C), hold at FF, power at TT
request inputs         424 ps input delay, ``req_ready`` 377 ps output delay
result outputs         472 ps output delay, ``res_ready`` 377 ps input delay
AXI4-Lite              755 ps input and output delay against ``axi_clk``
SRAM read              218 ps clock to output plus 10% into a capture flop
sensor                 configuration inputs 80 ps setup and 25 ps hold, code outputs 190 ps
                       clock to output at SS with 6 fF maximum load
alarm                  capture flop beside the sensor, input net at most 0.3 ns, leg from the capture flop
                       to the first synchronizer stage at most 0.3 ns with clock-to-output and setup
latency                at most 13 cycles, planned 11
throughput             at least 0.95 lookups per cycle
alarm to stop          at most 4 cycles, planned 3
Vt                     LVT for flops and clock buffers, SLVT at most 32% of cells
IR drop                at most 2% on each supply (14 mV at 0.7 V)
=====================  ================================================================

Port budgets leave the engine 519 ps of the period for a request input to reach its first register, 566 ps
for the ``req_ready`` register to reach its pin, 471 ps for the result outputs, and 566 ps for ``res_ready``.
Every request and result port is registered next to its pin, so these paths are one register and a buffer or
two. The AXI4-Lite ports have 1131 ps of the 1886 ps period.

The alarm's worst case counts every part of its way to the synchronizer's first stage, each within one core
period at SS with the 28 ps setup uncertainty: the alarm's net to the capture flop's set, at most 300 ps (a bound
of the func SDC); the flop's set-to-output delay, about 46 ps in the kit's SS Liberty; the leg from the flop
through an inverter to the first stage's D, which the func SDC bounds with the flop's clock-to-output (about
57 ps) to at most 300 ps less the first stage's setup (about 29 ps), so at most about 214 ps; and that setup.
That is at most about 617 ps of the 943 ps period. The first stage therefore takes a rising alarm on the first
or the second edge after the rise, the second stage on the next edge and the ``req_ready`` register on the one
after, so ``req_ready`` is low from the third or the fourth edge, within the specification's four cycles. The
timer follows no set or clear arc, so the set-to-output arc has no check in the flow or in sign-off, and the
leg is bounded on the flop's clocked path instead; ``make alarm-stop`` times the whole way through the set at
SS, TT and FF on the layout.

RTL freeze
----------

The RTL is frozen at commit ``258fe46`` (the full-size RTL with a window of 24 entries). The first complete
pass through the flow and sign-off (runs 003 to 006) called for no RTL change: the bench passes on the RTL and
on the synthesized netlist, coverage stands at 100% of lines and branches, the mutant bars are met, and the
misses of that pass (setup on the window paths, hold, slew, skew) are layout work. The window paths that miss
setup (the input index broadcast to the entry locators, and entry completion into the resolver) are to be
closed in the flow: placement, the tree and repair. From here an RTL change needs a reason from a sign-off
report, a review finding or a failing test, named in its commit.

The freeze is lifted once, for release 1.2's change to ``STATUS`` (interface specification, Register map and
Droop alarm). A clear of ``alarm_seen`` during a long alarm lost the event while the engine was still stopped,
and host software could learn of an overflow only by reading and comparing ``OVERFLOW_COUNT``. The change is
made in metal on release 1.1's spare cells, so ``rtl/`` stays as frozen and the change is carried as a source
patch (Release 1.2 metal-only change).

Release 1.3 lifts the freeze for its clock gates alone (Release 1.3 power recovery). Each group of gates is its
own change, with the mutant run before any flow run, and every register keeps its behaviour at the ports.

Release 1.2 metal-only change
-----------------------------

This section describes release 1.2 as built from its commit (``81fa23d``). From release 1.3 on, the source patch
is folded into the RTL, bench and model, and the files named here are no longer in the checkout.

Release 1.1's final database is the database of record, and release 1.2 changes only its metal and vias. The
checkout keeps the frozen design as it was: ``rtl/``, ``tb/``, ``model/``, ``design.json`` and the flow up to
the final stage build release 1.1 in ``build/clutha_hle`` exactly as committed. The change is held in
``eco/release_1_2/`` as two source files:

===========================  ==========================================================================
file                         contents
===========================  ==========================================================================
``source.patch``             the RTL, bench and model changes, applied by make to a copy in
                             ``build/eco/source``; ``build/eco/design.json`` names the copy's files
``patch.csv``                each pin of each spare used and the net it joins, and each base-cell pin that
                             moves to a new net
``base_fingerprint.txt.gz``  every instance of run 021's final database with master, place, orientation
                             and status, and each layer's shape count and digest
``base_stages.txt``          digests of run 021's placement, tree, global-route, route, ECO and final
                             databases
===========================  ==========================================================================

``make signoff`` builds the base with release 1.1's flow, compares it with the fingerprint, synthesizes the
changed RTL (``build/eco/1_synth.v``, the netlist that equivalence reads), applies ``patch.csv`` to the base's
final database and routes the nets it touches (``make patch``), then signs the changed block off with its own
configuration (``signoff/clutha_hle_eco.toml``, the same limits with a ``[frozen]`` table against the base).

The changed logic is small, so it is built by hand from the netlists rather than copied from the new
synthesis. Comparing the two synthesized netlists register by register (``scripts/eco_cones.py``) finds one new
register (``overflow_seen_q``) and one register whose cone reads it (``read_data_q[5]``). Three bank registers
also read a different set of inputs, which is ABC's restructuring of logic that the change does not reach. In
the base netlist the ``alarm_seen`` clear is the AND3 ``_87874_`` (write of ``STATUS`` with strobe 0 and bit 4),
the ``STATUS`` address decode is ``_37693_`` (inverted), the accepted write is ``_47887_``, and ``read_data_q[5]``
takes an AO32 whose A3 input carries the inverted read value. Ten spares of cluster ``north3``, which stands
next to these gates, do the rest:

==================  ===============================  ======================================================
function            spares                           connection
==================  ===============================  ======================================================
alarm clear         AO22x1                           the AND3's output and the buffered inverted
                                                     synchronized alarm, into the OA21 of ``alarm_seen``
overflow clear      NOR2x1, NAND2x1, NOR2x1          strobe 0 and bit 5, the accepted write and the
                                                     ``STATUS`` decode
next state          NOR2xp33 x2, AOI22xp5 x2         set (transfer and status bit 2) over clear, held
                                                     value, synchronous core reset
register            SDFHx1                           on its ``clk`` leaf as placed, outside the chains
read value          AO22x1                           the AO32's A3 term gated by the decode and the
                                                     register's inverted output
==================  ===============================  ======================================================

The spare flop has only an inverted output, like every register of the block, and keeps its clock leaf
(``clknet_leaf_156_clk_regs``, the leaf of ``alarm_seen_q``). Its scan enable and scan input stay on their tie
net, so ``overflow_seen`` is outside the 16 chains. Scan then cannot set or observe the register, and the
stuck-at faults of the register and its seven gates are covered by the functional bench only. The AOI22 gates
take each product's two inputs from one net, since the clusters hold no tie-high cell.

A net whose pins change is routed again whole. The router moves neighbours and clock trunks when it routes
among routed nets, so every other signal and clock net is made special for the routing, with its shapes as
special wires, and gets its own wire back afterwards. The router crashes writing pin access on a database that
has been routed before, so the routing runs in a session that reads the patched design from DEF, and the new
wires are copied back into the patched database. The held nets thus keep the base database's own encoding of
their wires, which extraction follows as well as the shapes. The touched nets stay on M2 to M4, so the masks of
M5 and above and of V4 and above are untouched. The router does not hold its new wires to the corner-to-corner
spacing of the layer (``LEF58_CORNERSPACING``) against held wires, so the flow checks that itself on the convex
corners of each net's merged shapes, puts a keep-out round each held corner that is too close, and routes
again, at most three times.

The spare check reads the changed block against ``patch.csv`` and the placement record, never against a list
written from the same database: each used spare must be at its place with every pin on the net the file gives,
each moved base pin on its new net, every other spare as placed with its outputs open and inputs tied, and the
hand-off list's ``drives`` column as the file says. Its test breaks a free spare onto a live net and a used
spare's pin onto another net, and each must fail (``make check-spares-eco-test``).

The changed paths must meet the ECO stage's margins (setup 25 ps, hold 10 ps) at SS, TT and FF. The change's
reports read the SPEF ahead of the SDC. The SDC's port budgets take the register nearest the mean clock arrival
as their reference when they are read, and release 1.1's final report read them before the parasitics, which
moved every ``clk`` port path by 9.8 ps against sign-off at FF (FF hold +2.2 ps against sign-off's +8.9 ps on
run 021). Sign-off's method is the SPEF first, and the change's reports follow it. Release 1.1's final report
keeps its order, since it belongs to the frozen flow.

Release 1.3 power recovery
--------------------------

Release 1.3 lowers what the block's own standard cells draw at the workload (the specification's
``cell_power_mw``, the sum of sign-off's clock, sequential and combinational groups at TT, at most 28.0 mW) on
a new implementation whose every base layer is rebuilt. What chip integration sees stays release 1.2's: the
clock periods, the outline, the macro places and orientations, the power grid and bumps, the pins, the modes,
the latency of 11 cycles, the rate and the alarm figure. The mainline's ``make`` builds release 1.3 from the
fold of release 1.2's source patch on (commit ``bfbae11``); releases 1.2 and 1.1 are built from their commits.

Where release 1.2's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check on release 1.2's final database (run 023) gives clock 12.080 mW, sequential 13.333 mW
and combinational 6.216 mW: 31.629 mW of standard cells, beside 129.02 mW of macros. The own power report
(``make power-report``) reads a stage's database at TT with the activity of a Verilator run of that stage's own
netlist over the whole workload test (10,536 cycles, 9,946 ns), so that a lever is judged at the placement and
tree stages. On run 023's final database and SPEF it read 31.520 mW, 0.11 mW (0.35%) under sign-off. Its
breakdown of release 1.2's tree stage (its commit ``81fa23d`` built anew in run 025, placement estimates; the tree stage of release 1.1's
base, which release 1.2 keeps):

=========================================  =========  ============================================================
part                                       mW         what it is
=========================================  =========  ============================================================
clock group                                13.070
  tree buffers                             7.466      1,071 buffers and 678 dummy loads of the trees
  clock nets                               5.592      the tree's wires and the 6,635 fF of register clock pins
  clock gates                              0.017      18 gates
sequential group                           13.156
  register clock pins                      10.840     13,491 registers' internal power on clock edges
  register data                            2.316      the same registers on data changes
combinational group                        6.169
  logic                                    3.271
  other buffers                            2.709      repair and port buffers
  holding multiplexers                     0.505      7,841 cells that feed a register its own output
  hold buffers                             0.189
leakage (in the groups above)              0.134
=========================================  =========  ============================================================

The clock reaches 8,547 registers every cycle, and 6,760 of them load only on an enable, through a holding
multiplexer; 4,944 sit behind release 1.2's 18 gates. A register's clock pin draws about 0.8 uW at this clock
(10.840 mW over 13,491 registers) whether it loads or not, so the clock group (13.1 mW) and the clock pins of the
enable-loaded registers (about 5.4 mW) make up more than half of the 32.4 mW. Gating the enable-loaded
groups takes their clock pins, their share of the tree below the gate and most of their holding multiplexers;
the threshold voltage bears on internal power only in part (the what-if probe's every cell in RVT: 18.4 mW
against 24.0 mW, on the build with the first three groups gated), and leakage is 0.13 mW at TT. So the gates come
first, then the tree, then the threshold voltage.

Clock gates
~~~~~~~~~~~

The RTL freeze is lifted for these changes alone (RTL freeze). Each group is one commit, followed by the
design, bench, coverage and mutant checks of sign-off before any flow run, and every register keeps its
behaviour at the ports: a gate opens on exactly the cycles on which the register's enable loaded it. The
gates are the kit's ICGx1, instantiated in ``rtl/clock_gate.v`` with ``scan_en`` on the test enable, so that
every gated register shifts in shift mode.

===========================================  =====  =========  =======  ==============================================
registers                                    gates  registers  commit   enable
===========================================  =====  =========  =======  ==============================================
bank capture (release 1.2)                   8      1,536      (1.2)    ``fetch_enable``
bank write data (release 1.2)                8      1,536      (1.2)    ``segment_valid & segment_write``
hash matrix (release 1.2)                    1      1,792      (1.2)    ``expanding``
ingress read capture (release 1.2)           1      80         (1.2)    ``read_pending_q``
bank queue entries                           48     1,728      75d4ef0  ``segment_valid && write_select[position]``
bank clear sweep                             8      72         75d4ef0  ``~reset_n | sweep_busy``
reorder buffer output skid entries           3      132        8215f8d  ``skid_push && skid_write_select[position]``
splitter segment                             1      131        f9ae515  ``accept``
splitter write data                          1      192        f9ae515  ``accept_write``
splitter allocation                          1      25         f9ae515  ``accept_lookup``
ingress queue headers                        64     1,024      f9ae515  ``port_valid_q`` and the entry's write pointer
ingress read header                          1      16         f9ae515  ``read_fire``
window entries, allocation bits              24     456        d92af81  ``allocate_here``
window entries, progress bits                24     1,104      d92af81  ``allocate_here | (|match)``
===========================================  =====  =========  =======  ==============================================

Release 1.2 had the first 18 gates over 4,944 registers; release 1.3 has 193 over 9,824 of its 13,389
``clk`` registers (counts from the placed database of run 025). A window entry's allocation bits are its expected
segments, tag and sequence number; its progress bits are its returned and decisive segments, status and
locator. Every gate's enable is timed at the gate as a clock gating check, with the gate's own clock arrival, at every stage of the flow. In a window entry
``take`` stays a data select (design review, Release 1.3, P5). Only entries 0 to
8 are ever allocated (the mutant record, Fixed completion time), so the fifteen others are no longer clocked at
all.

Clock tree
~~~~~~~~~~

The tree keeps release 1.2's structure (Clock trees): the builder gives each gate a buffered tree of its own
below it, and delays the root of the ungated registers to match. With 193 gates the gated registers, 73% of
``clk``'s, set the late end: a gate stands in a leaf cluster of the port tree and its registers two or three
buffers below it, so they arrive at about 440 ps at SS, and the builder puts seven BUFx16f (about 140 ps) ahead of
the ungated registers to match them. On release 1.3's tree stage (run 025, ``vt``) the ``clk`` tree has a mean
insertion of 438.5 ps and a skew of 82.7 ps on placement estimates, above the aims of about 300 ps and 60 ps.

Run 025's tree lab built fourteen other trees on the same placement. Without the builder's delay the ungated
registers came at 230 ps and the gated ones stayed at 440 ps. Gates moved up the tree loaded its upper nets with
their long wires and came later still. One gate a group of at most 16 registers within 40 um, with the builder
on the port nets alone and a balance that also delays the registers beside the gates, gave the lowest mean, 331.0
ps (skew 90.9 ps), but it drew 10.336 mW in the clock group at the tree stage against 7.861 mW: the tree above the
gates then reaches every leaf and toggles on every cycle, where release 1.2's structure gates the whole tree
below each gate. Power is this release's goal, so the flow keeps the structure, and the clock aims stay open
with these figures (Clutha-HLE, Status). They are the plan's aims, measured by the own clock report; the
sign-off command's pending list takes only its own checks' items, and its ``clocks`` check (port-register skew
and clock-pin slew) is a separate bar. The ECO stage adds no clock repeaters (commit ``7bdbc22``); slow leaves
are split in the tree stage, as before.

Threshold recovery
~~~~~~~~~~~~~~~~~~

The tree stage moves LVT cells to their RVT twins, of equal footprint, where every path through the cell keeps
33 ps of setup at SS: the ECO stage's 25 ps and the 7.5 ps that release 1.1 lost after that stage (design review,
Release 1.3, P3). It works in rounds at falling guards (150, 100, 70, 50 and 40 ps above the 33), re-estimates
the parasitics after each round, and takes back a round's swaps on any path that fell below 33 ps. Clock gates,
tie cells, spares, cells that drive a clock net and fixed cells keep their threshold. It runs after the tree
stage's setup repair and before its hold repair: run at the end of placement (commit ``36df223``), it kept 22,916
swaps against ideal clocks, and the tree then cost 1,764 endpoints up to 65 ps that setup repair had not cleared
after half an hour.

In run 025 (``vt``) it moved 22,311 cells and took the tree stage's cell power from 21.208 mW to 20.904 mW, all of
it in the combinational group (5.694 to 5.390 mW): the clock tree, which carries most of the internal power
that a threshold changes, keeps its threshold, and the sequential group did not move (7.652 to 7.653 mW). The stage ended at +10.0 ps of setup at SS against +11.8
ps without it, and global route ended at -16.4 ps against -23.1 ps, so global route showed no loss from it as a
whole, though its worst path there ran through cells that it had moved (run 025's record, Timing through the
flow).
After the last route only swaps of equal footprint would be allowed; the flow makes none.

Macro clocks
~~~~~~~~~~~~

The SRAM macros' clocks stay ungated. The kit's abstract SRAM views charge 1.345 pJ on every clock edge
whatever ``ce_in`` does, so a gated macro clock would save power in the model that a compiled SRAM, which
commonly draws little on a disabled cycle, would not. The macro group is recorded, and the documents mark it as an
estimate.

Gains at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~

The own power report at the tree stage, placement estimates, TT, over the whole workload (mW):

========================================  ========  ======  ==========  =============  ======
build (run 025)                           commit    clock   sequential  combinational  cells
========================================  ========  ======  ==========  =============  ======
release 1.2's tree stage                  81fa23d   13.070  13.156      6.169          32.394
gates of the first three groups           f9ae515   8.764   9.547       5.725          24.037
every gate (``dev``)                      fa7f59b   7.861   7.652       5.694          21.208
and threshold recovery (``vt``)           9fa10e6   7.861   7.653       5.390          20.904
one gate a leaf group (lab, not taken)    --        10.336  7.676       5.198          23.210
========================================  ========  ======  ==========  =============  ======

Sign-off read release 1.2's final database 0.77 mW under its tree stage (31.629 against 32.394 mW). On ``vt``'s
final database sign-off's power check reads 20.728 mW (clock 7.411, sequential 7.829, combinational 5.488 mW),
0.18 mW under its tree stage and 10.90 mW (34.5%) under release 1.2 (run 025; a partial sign-off run, not the
release run). The release run gives release 1.3's signed-off figure.
