Runs 004 and 005: floorplan fixes, port buffers, and hold at the tree
=======================================================================

Run 004 (commit ``e93ab8d``) took the floorplan fixes of run 003 (sensor on the M5 track grid, a 0.192 um
gap between each tag and locator macro, placement repair to a 30 ps margin) through the tree stage and into
the route stage, where the session ended during the first repair round. Run 005 (commit ``d0dbb0b``) is the
same flow with a buffer at every switching port and a hold repair limit of 25%, from a clean build folder, at
4 threads up to the tree and 8 in the route stage. It stopped in the route stage with a crash.

Placement
---------

``buffer_ports`` after global placement put 162 input and 103 output BUFx2 cells at the ports, which sign-off's
electrical check asks for (run 003 had 20 ports meeting logic directly)::

    [INFO RSZ-0027] Inserted 162 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 103 BUFx2_ASAP7_75t_L output buffers.
    place: wns 6.1 ps, tns 0.0 ps, 54923 cells, utilization 54.9%

``make check-floorplan`` passed every rule on run 005's placement (SLVT 2.8% of 54,923 cells, channels at
most 48.5%, 16 chains of 103 to 882 flops).

Hold at the tree
----------------

Both runs ended the tree stage the same way (run 005's lines)::

    cts: before repair at SS, setup wns -93.3 tns -18043.1 ps, hold wns -143.0 tns -113797.8 ps
    cts: before repair at FF, setup wns 64.6 tns 0.0 ps, hold wns -124.3 tns -144399.9 ps
    cts: after setup repair at SS, setup wns 0.1 tns 0.0 ps, hold wns -143.0 tns -113803.0 ps
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cts: after repair at SS, setup wns -12.2 tns -90.0 ps, hold wns -28.1 tns -387.0 ps
    cts: after repair at FF, setup wns 85.5 tns 0.0 ps, hold wns -68.9 tns -2930.9 ps

Run 005 did not reach the buffer limit (no RSZ-0060), so the limit was not the cause. The worst FF paths run
from ``locator_capture`` to ``result_locator`` in banks 6 and 7::

    gen_bank[6].u_bank.u_capture_gate.u_cell/GCLK      155.5 (clock gate, on the tree of the gates)
    gen_bank[6].u_bank.locator_capture[37]/CLK         204.1
    ... OA222 (locator select), HB4 hold cell, OAI21
    gen_bank[6].u_bank.result_locator[5]/D             293.3 arrival
    gen_bank[6].u_bank.result_locator[5]/CLK           347.9 (register tree)
    slack                                              -68.9 (VIOLATED)

The tree builder puts the 18 clock gates on a tree of their own ("Clock net clk for macros has 18 sinks") and
pads it with two delay buffers, but the gated registers still arrive about 140 ps before the register tree
around them. That skew helps the tag compare (``tag_capture`` to ``result_locator``, the worst setup path at
-12.2 ps) and costs the locator bits their hold. The resizer puts its hold cells in front of the endpoint, where
the compare path pays for them too, and so it stops. Delaying the gate tree would hand the 140 ps back to the
compare's setup.

The fix is a hold repair of the project's own (``flow/hold_branches.tcl``): it walks each endpoint's worst hold
path, picks the input pin along it with the most setup slack, and puts an HB delay cell in front of that pin
only. On the locator path that is the OA222's C2 pin (733 ps of setup slack) rather than the OAI21 input that
the compare shares (90 ps). Tried on run 005's tree database (one session, SS and FF, placement estimates)::

    hold_branches: pass 1, 440 endpoints under the margin, 438 cells added, 0 with no setup room
    hold_branches: pass 2, 129 endpoints under the margin, 129 cells added, 0 with no setup room
    ...
    hold_branches: pass 6, 37 endpoints under the margin, 34 cells added, 0 with no setup room
    test: after at SS, setup wns -12.2 tns -89.9 ps, hold wns 3.2 tns 0.0 ps
    test: after at FF, setup wns 86.9 tns 0.0 ps, hold wns -5.0 tns -11.9 ps

Hold at FF went from -68.9 ps (TNS -2,933.7 ps) to -5.0 ps (TNS -11.9 ps) with 801 cells, and setup did not
move. The tree stage and both repair rounds of the route stage now run it after the resizer (run 006).

Route stage
-----------

Global routing of run 005 read::

    route: global route at SS, setup wns -265.7 tns -48650.8 ps, hold wns -48.2 tns -415.7 ps
    route: global route at FF, setup wns 80.7 tns 0.0 ps, hold wns -56.0 tns -6368.5 ps
    route: mean insertion at SS, clk 428.4 ps, axi_clk 463.5 ps

The stage then removed two of the axi_clk pad buffers to bring the means together, and crashed::

    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    3# odb::dbNet::destroy(odb::dbNet*)
    4# odb::dbNet::mergeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)
    6# rsz::Resizer::removeBuffers(...)

Run 004 had removed one pad at the same point without a crash. The route stage now only reports the gap between
the trees, and its setup repair runs with ``-skip_buffer_removal``, since the resizer's unbuffer move takes the
same way through the router. The paths between the two clocks are timed and repaired with the gap.

=========================  ==================  ==================
figure                     run 004             run 005
=========================  ==================  ==================
placement WNS, TNS (SS)    +11.8 ps, 0         +6.1 ps, 0
cells placed, utilization  54,664, 54.8%       54,923, 54.9%
tree: setup after repair   -14.0 ps (-41 ps)   -12.2 ps (-90.0 ps)
tree: hold SS, FF          -28.1, -68.9 ps     -28.1, -68.9 ps
global route: setup SS     -165.8 ps           -265.7 ps
global route: hold SS, FF  -84.2, -104.1 ps    -48.2, -56.0 ps
ended                      session end         crash in remove_buffers
=========================  ==================  ==================
