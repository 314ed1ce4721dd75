Clutha-HLE interface
====================

Clutha-HLE is one hash lookup engine of the key-value cache offload ASIC. It takes lookups and row writes on
an 80-bit request stream, and returns one result for each lookup on a 44-bit result stream, in request order.
Host software owns the table. It writes whole table rows over the request stream, and sets the probe limit,
the hash seed and the sensor configuration over AXI4-Lite. This document gives what is seen at the ports and
in the registers, fully enough to verify the engine from it.

Ports
-----

=====================  =====  =====  =========  ==========================================
port                   dir    width  clock      use
=====================  =====  =====  =========  ==========================================
``clk``                in     1                 core clock, 943 ps
``rst_n``              in     1      clk        core reset, active low, synchronous
``axi_clk``            in     1                 AXI4-Lite clock, 1886 ps, from the chip's divider
``axi_rst_n``          in     1      axi_clk    AXI4-Lite reset, active low, synchronous
``req_valid``          in     1      clk        request valid
``req_data``           in     80     clk        request word
``req_ready``          out    1      clk        request ready, registered
``res_valid``          out    1      clk        result valid, registered
``res_data``           out    44     clk        result word, registered
``res_ready``          in     1      clk        result ready
``s_axi_awaddr``       in     12     axi_clk    write address
``s_axi_awvalid``      in     1      axi_clk
``s_axi_awready``      out    1      axi_clk
``s_axi_wdata``        in     32     axi_clk
``s_axi_wstrb``        in     4      axi_clk    byte strobes
``s_axi_wvalid``       in     1      axi_clk
``s_axi_wready``       out    1      axi_clk
``s_axi_bresp``        out    2      axi_clk
``s_axi_bvalid``       out    1      axi_clk
``s_axi_bready``       in     1      axi_clk
``s_axi_araddr``       in     12     axi_clk    read address
``s_axi_arvalid``      in     1      axi_clk
``s_axi_arready``      out    1      axi_clk
``s_axi_rdata``        out    32     axi_clk
``s_axi_rresp``        out    2      axi_clk
``s_axi_rvalid``       out    1      axi_clk
``s_axi_rready``       in     1      axi_clk
``scan_en``            in     1                 scan shift enable, low in functional mode
``scan_in``            in     16     clk        scan chain inputs (chain 15 on axi_clk)
``scan_out``           out    16     clk        scan chain outputs, low in the RTL
=====================  =====  =====  =========  ==========================================

Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk``. Both streams use valid and ready.
A transfer takes place at every rising edge of ``clk`` at which valid and ready are both high. The engine's
ready outputs are registered, so a source can see at the start of a cycle whether a transfer at the end of it
will be taken. ``req_valid`` may rise and fall freely, and ``req_data`` is read only when a transfer takes
place. Once ``res_valid`` is high, the result word stays unchanged and ``res_valid`` stays high until the
result is transferred.

Request word
------------

The opcode in bits 79:78 selects a lookup or one of the three beats of a row write.

=======  =====================  ==========================================
bits     lookup (opcode 0)      row-write beat (opcode 1, 2, 3)
=======  =====================  ==========================================
79:78    opcode, 0              opcode: 1 beat 0, 2 beat 1, 3 beat 2
77:72    reserved, must be 0    77:75 reserved, must be 0
71:64    tag                    74:64 table row (0 to 2047)
63:0     key digest             payload
=======  =====================  ==========================================

A lookup with a nonzero reserved field is malformed. It returns a result with status error, its own tag and a
zero locator, in its place in request order, and reads no table row.

Row writes
~~~~~~~~~~

A table row holds four slots. Beat 0 carries the slot words of the row, slot k in payload bits 16k+15 to 16k
as {occupied, fingerprint[14:0]}. Beat 1 carries the 32-bit locators of slots 0 (bits 31:0) and 1 (bits
63:32), and beat 2 those of slots 2 and 3. The row is written when beat 2 is accepted, after beats 0 and 1 of
the same row, in that order. Lookups may come between the beats. A row write returns no result.

A beat with a nonzero reserved field, and a beat 1 or 2 that does not continue the row write in progress, is
an offending beat. Each offending beat counts one write error, is itself discarded, and discards the partial
row if there is one. A well-formed beat 0 always starts a new row write. If it discards a partial row, it counts
one write error, and otherwise none.

================================================  ==============================================
beat                                              outcome
================================================  ==============================================
any beat with a nonzero reserved field            discarded, partial row discarded, one write error
beat 0, no row write in progress                  starts a row write
beat 0, row write in progress                     partial row discarded, one write error, starts a
                                                  new row write
beat 1 after beat 0 of the same row               continues the row write
beat 2 after beat 1 of the same row               writes the row
beat 1 or 2 in any other case                     discarded, partial row discarded, one write error
================================================  ==============================================

So a host that abandons row 5 after beat 0 and then sends beats 0, 1 and 2 of row 9 gets row 9 written and one
write error counted. A row whose slot word has the occupied bit clear is free, so a row write that clears the
bit deletes the entry.

Result word
-----------

=======  ===================================================
bits     field
=======  ===================================================
43:40    status, one-hot: 40 hit, 41 miss, 42 overflow, 43 error
39:32    tag of the lookup
31:0     locator of the matching slot on a hit, else zero
=======  ===================================================

Results leave in the order in which their lookups were accepted.

Lookup
------

Hash
~~~~

The key digest D (64 bits) is hashed by a 28 x 64 XOR matrix M. Output bit r is the parity of M[r] AND D. Bits
12:0 of the output are the start slot s, and bits 27:13 the fingerprint f.

The rows of M are expanded from the 64-bit seed S by a Galois shift register with the feedback polynomial
x^64 + x^4 + x^3 + x + 1. One step takes a state X to (X shifted left by one, bit 63 dropped) XOR
(0x000000000000001B if bit 63 of X was set). M[r] is the state after r + 1 steps from S, for r = 0 to 27. A
nonzero seed gives nonzero rows, and a zero seed is refused (see the register map). The reset seed is
0x9E3779B97F4A7C15.

Expansion takes 28 cycles. It runs after every core reset and after every accepted write of ``SEED_HI``.
Lookups wait at the hash during expansion, and ``STATUS.hash_busy`` is set. ``hash_busy`` is set on the edge
after the ``SEED_HI`` write is performed and cleared 28 edges later.

Worked examples, with the reset seed:

=========================  =====================  ============  =============
key digest                 hash output (28 bits)  start slot    fingerprint
=========================  =====================  ============  =============
0x0000000000000001         0xD9EEC79              0x0C79        0x6CF7
0x0123456789ABCDEF         0xFEF76FD              0x16FD        0x7F7B
0xFFFFFFFFFFFFFFFF         0x48A5BD7              0x1BD7        0x2452
=========================  =====================  ============  =============

Probe run
~~~~~~~~~

The table has 8,192 slots. Slot s sits in table row s[12:2] at position s[1:0]. A lookup with the probe limit L
(1 to 16) examines the L slots s, s+1, ..., s+L-1, counted modulo 8,192, so a run that passes slot 8,191 goes on
at slot 0. In run order, the first slot that is either unoccupied or occupied with fingerprint f decides:

- occupied with fingerprint f: status hit, with that slot's locator;
- unoccupied: status miss;
- neither within L slots: status overflow.

Sharing and order
-----------------

Requests are taken one at a time at the request port, and every rule below counts in that order.

==============================================  =============================================================
case                                            outcome
==============================================  =============================================================
a row write and a lookup of that row            a lookup accepted after beat 2 of the write sees the new row;
                                                one accepted before beat 2 sees the old row, whatever the
                                                timing of the banks
two lookups of one row, close together          each sees the row as the request order gives it; sharing one
                                                fetch changes nothing that is seen at the ports
beats of two row writes                         interleaving is an offending beat, as the row-write rules say
a row write and a core reset                    a partial row is discarded; the clear sweep then frees every
                                                row, including any written before the reset
a row write and an AXI reset                    no effect
an AXI write and a core reset                   see the AXI section below
the alarm and a request on the same edge        a request is taken at every edge at which ``req_ready`` was
                                                high; the alarm lowers ``req_ready`` from a later edge, and
                                                an accepted lookup always completes
a seed write with lookups in flight             lookups that reach the hash after the expansion ends use the
                                                new rows, the others the old; the request stream and AXI are
                                                not ordered, so which lookups near the write use which seed
                                                is free
a probe-limit write with lookups in flight      the limit is read once for each lookup, when it leaves the
                                                hash; which lookups near the write use which limit is free
==============================================  =============================================================

The seed and the table are the host's to keep consistent. After a seed change the host rewrites the table.

Latency and rate
----------------

A lookup that meets no other traffic in the banks loads the result port register 11 cycles after it loads the
request port register (11 rising edges of ``clk`` from the transfer on the request port to the edge at which
``res_valid`` rises with its result). A malformed lookup takes the same 11 cycles, so it delays no later
result. The specification's bound is 13 cycles. With ``res_ready`` high, lookups back to back are taken at 0.95
per cycle or more. A row write holds its bank for one cycle.

Resets
------

Each reset input is registered once at the boundary. ``rst_n`` resets the core, and ``axi_rst_n`` the AXI4-Lite
slave alone. A reset lasts from the first rising edge of its clock at which its input is sampled low to the
first one at which it is sampled high.

Core reset
~~~~~~~~~~

``req_ready`` and ``res_valid`` fall at the edge that first samples ``rst_n`` low. A request transferred on that
edge is dropped, as are all lookups in flight and a partial row write. No result is returned for them. The
registers and counters return to their reset values, and the hash matrix is expanded again from the reset
seed. Once the reset ends, every bank clears its table rows (the clear sweep, on the 256 edges after the one at
which the reset ends, with ``sweep_busy`` cleared on the last of them), after which every slot is unoccupied and
``req_ready`` rises on the next edge. An address taken on the edge that first samples ``rst_n`` low belongs to a
transaction accepted before the reset. From the next edge to the end of the reset the AXI slave takes no new
address.

A transaction that the AXI slave had accepted before the core reset completes after the core leaves reset. A
read then returns the register's value after the reset. A write is performed after the reset, unless the core
had performed it before the reset began, in which case the reset has cleared it. Either way it is answered
once, with the response that the register map gives.

AXI reset
~~~~~~~~~

From the edge that first samples ``axi_rst_n`` low to the end of the AXI reset, every AXI ready output and
``s_axi_bvalid`` and ``s_axi_rvalid`` are low. A
transaction in progress is abandoned without a response. Whether an abandoned write took effect is free. The
core, its registers and both streams are not affected.

Droop alarm
-----------

The sensor's alarm is asynchronous and may be of any width, shorter than a clock period too. A rising alarm is
captured at once, then synchronized to ``clk``. ``req_ready`` is low from the third rising edge of ``clk`` after
the alarm rises, and at most four cycles after it (``FIGURE alarm_stop_cycles`` counts the edges from the
alarm's rise to the one at which ``req_ready`` falls). Lookups already accepted complete and return their
results. Acceptance resumes once the alarm is low and the synchronized level has fallen, at the earliest four
cycles after the alarm falls. Each rise of the synchronized alarm sets ``STATUS.alarm_seen`` and counts one in
``ALARM_COUNT``, so alarms close enough together to keep the synchronized level high count once. A rise of the
synchronized alarm during a core reset is not recorded after the reset; ``alarm_level`` shows an alarm that is
still high.

``STATUS.alarm_seen`` is set on the rising edge of the synchronized alarm (``STATUS.alarm_level``). A write of
``STATUS`` with bit 4 set clears it only while ``alarm_level`` is low, that is, when the write is performed on
an edge at which the synchronized alarm is low. While the synchronized alarm is high, such a write leaves
``alarm_seen`` set and answers OKAY. Since ``alarm_seen`` is set only on the alarm's rise, a clear during a long
alarm would otherwise lose the event while the engine is still stopped (release 1.2). A set on the same edge as
a clear wins, as before.

AXI4-Lite
---------

The slave takes one write and one read at a time. The write address and write data may come in either order
or together. With the core running, the core performs an access on the rising edge of ``clk`` one period
before the edge at which ``s_axi_bvalid`` or ``s_axi_rvalid`` rises with its response. A read returns the value
that the register held before that edge. Addresses are byte
addresses of 32-bit registers, and bits 1:0 are ignored. Byte strobes select
the bytes that a write changes, and the rules on legal values apply to the value after the strobes.

==========  ========================================================================
response    when
==========  ========================================================================
OKAY (0)    a mapped register, read, or written with a legal value
SLVERR (2)  a write of an illegal value, or to a read-only register; nothing changes
DECERR (3)  an address that the map does not name, read or written
==========  ========================================================================

Register map
~~~~~~~~~~~~

Every register is 32 bits wide. Bits not named read zero and ignore writes, and the legal-value rules read only the named bits.

=======  =====================  ======  ===================  ==================================================
address  register               access  reset                contents
=======  =====================  ======  ===================  ==================================================
0x000    ``ID``                 RO      0x484C4501           block identifier
0x004    ``STATUS``             RW      0x00000006           0 ``ready``, 1 ``sweep_busy``, 2 ``hash_busy``,
                                                             3 ``alarm_level``, 4 ``alarm_seen``,
                                                             5 ``overflow_seen``; a write with bit 4 set
                                                             clears ``alarm_seen`` while ``alarm_level`` is
                                                             low (Droop alarm), a write with bit 5 set clears
                                                             ``overflow_seen``, other bits are read-only and
                                                             ignored
0x008    ``PROBE_LIMIT``        RW      16                   4:0 probe limit, legal values 1 to 16
0x00C    ``SENSOR_CONFIG``      RW      0                    11:0 drive of the sensor's configuration inputs
0x010    ``SENSOR_CODE``        RO      none                 18:0 sensor code, captured every cycle
0x014    ``SEED_LO``            RW      0x7F4A7C15           low half of the next seed
0x018    ``SEED_HI``            RW      0x9E3779B9           high half of the seed; a write commits
                                                             {``SEED_HI``, ``SEED_LO``} as the seed and starts
                                                             expansion; a zero seed is illegal
0x020    ``LOOKUP_COUNT``       RO      0                    lookups accepted, malformed ones included
0x024    ``HIT_COUNT``          RO      0                    results with status hit
0x028    ``MISS_COUNT``         RO      0                    results with status miss
0x02C    ``OVERFLOW_COUNT``     RO      0                    results with status overflow
0x030    ``ERROR_COUNT``        RO      0                    results with status error
0x034    ``ROW_COUNT``          RO      0                    rows written
0x038    ``WRITE_ERROR_COUNT``  RO      0                    offending beats
0x03C    ``ALARM_COUNT``        RO      0                    rising edges of the synchronized alarm
=======  =====================  ======  ===================  ==================================================

``STATUS.ready`` reads 1 exactly when ``sweep_busy``, ``hash_busy`` and ``alarm_level`` read 0. During an
expansion after a ``SEED_HI`` write ``req_ready`` stays high and lookups wait at the hash. Counters are 32 bits
wide, wrap, and are cleared only by a core reset. ``LOOKUP_COUNT`` counts on the edge after the transfer.
``ROW_COUNT`` and ``WRITE_ERROR_COUNT`` count a beat on the edge after it reaches the hash, in request order
behind the lookups ahead of it, so they can lag the request port while results are held back or an expansion
runs. Result
counters count when the result is transferred on the result port: the transfer is registered beside the
port, and a counter counts on the edge after the one at which ``res_valid`` and ``res_ready`` are both high.

``STATUS.overflow_seen`` (release 1.2) is set on the edge at which ``OVERFLOW_COUNT`` counts a result with
status overflow, the edge after that result's transfer on the result port. A write of ``STATUS`` with bit 5 set
clears it; a clear performed on the same edge as a set loses, so the bit stays set. A core reset clears it.
Host software learns from this one bit that the probe limit is too short for the table's load, without reading
and comparing ``OVERFLOW_COUNT``. Reading ``SEED_LO`` returns the value
written to it, which takes effect with the next write of ``SEED_HI``. A write of ``SEED_HI`` that would make
the seed zero answers SLVERR, and neither half nor the matrix changes.

Sensor
------

The thermal and droop monitor (``thermal_droop_monitor``, instance ``u_sensor``) is clocked by ``clk``. Its
12 configuration inputs are driven from ``SENSOR_CONFIG`` through registers beside it, so the sensor's
configuration inputs change on the edge after the core performs a write, and the sensor takes the new value on
the second edge. Its 19 code outputs are captured beside it every cycle and read
through ``SENSOR_CODE``. Its alarm output is described above.

Scan
----

``scan_en`` high selects scan shift in every flip-flop of the 16 chains and opens every clock gate. In
functional mode ``scan_en`` is low and ``scan_in`` is not read. The chains are inserted after synthesis, so in
the RTL ``scan_out`` is driven low.
