Mutant survivors
================

Sign-off's mutants item draws 30 mutants over all modules and 20 more in control logic and runs the testbench
against each. The draw follows the text of the frozen RTL, so every run since the freeze draws the same
mutants. Run 006 caught 26 of 30 and 18 of 20, against bars of 26 and 14, which leaves no margin on the whole
draw. The six survivors were examined for a test that kills them. None exists: each is equivalent at the
ports, and the testbench is unchanged.

The figures here come from ``signoff run signoff/clutha_hle.toml --only design,bench,coverage,mutants --out
build/so_mut`` (signoff 1.6d), run on 2026-12-23 on commit ``3563ea2``, whose RTL and testbench are those of
run 006. Its ``mutants.csv`` gives 26 caught and 4 survivors in the whole draw, and 18 caught and 2 survivors in
the control draw, as in run 006::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/lookup_resolver.v:41: u_splitter.allocate_entry_q[1] inverted in 'allocate_entry == row', ...
            note: survivor 3 (all): rtl/probe_window.v:151: bit 2 of 'bank_segment[source] & {5{match[source]}}' stuck at 0, ...
            note: survivor 21 (all): rtl/probe_window.v:178: core_reset_n_q inverted in 'complete <= 1'b0;', ...
            note: survivor 27 (all): rtl/probe_window.v:151: bit 0 of 'bank_segment[source] & {5{match[source]}}' stuck at 1 ...
            note: survivor 91 (control): rtl/probe_window.v:135: 'allocation_entry == entry' stuck at 0, ...
            note: survivor 96 (control): rtl/bank_unit.v:104: gen_bank[0].u_bank.issue_fetch stuck at 0 in 'held_valid <= 1'b1;', ...

Fixed completion time
---------------------

Five of the survivors sit in logic that acts only when lookups complete out of step with their acceptance.
That never happens in this RTL. The splitter accepts at most one request a cycle, and the segments of one run
lie in different banks, so a bank receives at most one segment a cycle. Every bank issues the head of its
queue in every cycle after the clear sweep, reads and row writes alike, so a queue never holds more than the
segment that has just arrived. Every lookup therefore completes in the window six edges after the splitter
accepted it, and a malformed lookup completes through the delay line on the same edge. Result
back-pressure does not reach the window either. The resolver hands every completed entry to the reorder
buffer, which has room for all 64 sequence numbers, and a long stall stops the splitter at acceptance when the
sequence numbers run out.

Three properties of the window follow, whatever the traffic:

- Every segment of one lookup arrives on the same edge.
- At most one entry completes on an edge, so the resolver never has two candidates at once.
- An entry is in use for eight edges, from acceptance to the release that frees it. At most eight entries are
  in use when the splitter takes the lowest free one, so only entries 0 to 8 are ever allocated.

Result stalls, repeated keys and row writes between reads change none of these. The testbench may not reach
inside the design, so a monitor was bound into a copy of it, outside the repository, on the same day. Over the
twelve runs it saw at most eight entries in use, entry 8 as the highest allocated, at most one resolver
candidate, and no lookup whose segments arrived on different edges. A scratch run on top of that copy held the
result port at 0%, 20% and 70% readiness while it sent a hot key, lookups into other rows of the hot key's bank,
malformed lookups, and row writes to that bank with lookups of the hot key between the beats. It gave the same
figures at three seeds. Built on sign-off's mutated design, it passed with each of the six mutants at two
seeds and failed with mutant 1, which the bench catches. The scratch run kills nothing, and it is now the
bench's stress test, with the monitor's observations as assertions (Window properties, below).

Survivors
---------

=======  ==================================================  =====================  ====================================================
mutant   what it changes                                     test                   verdict
=======  ==================================================  =====================  ====================================================
0, all   The resolver's age bits record the allocation of    ``one_candidate``      Equivalent. The age bits decide only between two
         entry e as that of entry e XOR 2.                                          complete entries, and there is never more than one.
3, all   Entry 13 never records segment 2 from one bank,     ``entries_in_use``     Equivalent. Entry 13 is never allocated.
         so a lookup whose segment 2 came from there would
         never complete.
21, all  Entry 14's ``complete`` is cleared in every cycle   ``entries_in_use``     Equivalent. Entry 14 is never allocated, and no
         outside reset and updated only during reset.                               segment or error completion for it ever arrives.
27, all  Entry 5 sees segment 0 as arriving in every         ``segments_together``  Equivalent. Segment 0, which every well-formed
         cycle, so it could complete before segment 0                               lookup expects, arrives on the same edge as the
         returned.                                                                  other segments of its run.
91,      Entry 11 never takes its allocation, so it would    ``entries_in_use``     Equivalent. Entry 11 is never allocated.
control  keep a stale state.
96,      Bank 0 never sets ``held_valid``, so every read     none                   Equivalent. Any write to the bank clears
control  fetches the row again instead of sharing the                               ``held_valid``, so the fetched row equals the held
         capture flops.                                                             one and arrives with the same latency, and only the
                                                                                    macro's activity changes.
=======  ==================================================  =====================  ====================================================

Mutant 96 removes the fetch sharing of the plan (Banks). The interface specification (Sharing and order) says
that sharing one fetch changes nothing that is seen at the ports, so no port test can require it.

Window properties
-----------------

The three properties are immediate assertions in checker modules that ``tb/window_properties.sv`` binds into
the RTL. Each is judged at every edge once the core reset has acted.

=====================  ===================  ===============================================================
assertion              bound into           holds when
=====================  ===================  ===============================================================
``segments_together``  ``probe_window``     a segment of an entry reaches the window's inputs only on the
                                            edge that brings every segment the entry's allocation expects,
                                            and none of them came earlier
``one_candidate``      ``lookup_resolver``  at most one entry is complete and was not picked on the edge
                                            before, so at most one entry completes on an edge
``entries_in_use``     ``run_splitter``     at most eight entries are in use, and an accepted lookup takes
                                            an entry no higher than 8
=====================  ===================  ===============================================================

The bind file is not one of the bench files in ``design.json``, because sign-off compiles those with the
netlists too, where the modules it binds to do not exist. ``make properties`` builds the bench with it on the
RTL with Verilator and ``--assert``. Icarus cannot compile the bench (unpacked structs, classes). The target
runs every run of ``design.json`` and the stress run at seeds 1, 2 and 3, and fails on an assertion message, a
missing BENCH PASS or a run that does not end within 120 s. All 15 runs pass. The C++ is built unoptimized,
which takes about 45 s against about ten minutes at sign-off's settings, and the runs take about 5 s together.

``make properties-test`` builds three copies of the RTL in the build folder, each with one change made by
``sed``, and runs the stress run on each. The run must fail, and it must fire the assertion of the property
that the copy breaks. A late segment also delays its lookup's completion and release, so the first copy
fires all three.

=====================  ==============================================  ========================================
copy breaks            change                                          assertions fired in the stress run
=====================  ==============================================  ========================================
``segments_together``  a bank holds segment 4 back for a cycle after   ``segments_together`` 454 times,
                       any issue                                       ``one_candidate`` 119,
                                                                       ``entries_in_use`` 427
``one_candidate``      the malformed lookups' delay line has three     ``one_candidate`` 160 times
                       stages instead of four
``entries_in_use``     entries 0 to 3 leave reset in use               ``entries_in_use`` 1,000 times, where
                                                                       the run stops at its error limit
=====================  ==============================================  ========================================

Proof
~~~~~

``make formal`` runs ``formal/window_properties.sby`` on the whole engine. Every cut point below gives its net a
free value in every cycle, which adds behaviour and removes none, so a proof on this model holds for the
engine:

- the macros' read data, the sensor's outputs and the clock gate cells;
- the commands that the request ingress gives the hash, the probe limit, the seed load and the reorder
  buffer's retire, which are the only paths from the ingress, the registers and the reorder buffer to the
  window;
- the hash matrix and the partial parities of hash stage 1, since the matrix sits on a gated clock and the
  solver models one clock;
- the step count of the hash expansion and the row count of the clear sweep, so that both may end at any edge
  and traffic starts a few edges after reset.

The assumptions are that ``rst_n`` is low at the first edge and free after it, that ``scan_en`` is low, and that
no command is of kind 3, which the ingress's decode never gives. After the cuts every flip-flop of the model is
on ``clk`` (1,407 bits, and 298 bits of memory in the bank queues, the error delay line and one checker).

========  ==========  ===========================================================  ==========
task      engine      result                                                       time
========  ==========  ===========================================================  ==========
broken    abc bmc3    with the splitter's free list cut, ``entries_in_use`` fails  14 s
                      in frame 3, as it must
reach     abc bmc3    entry 8 is taken in frame 15, so the bound reaches the       40 s
                      limit of eight entries in use
bmc       abc bmc3    no failure in frames 0 to 16                                 122 s
prove     abc pdr     undecided: time-out in frame 12, with neither a proof nor a  1,500 s
                      counterexample
========  ==========  ===========================================================  ==========

A longer bounded run found no failure in frames 0 to 18, after which a frame took over ten minutes (20
minutes in all). Without the kind assumption it failed in frame 15: lookups of kind 3 send no segment and never
free their entries. The SMT engine (yices) needed about 1.5 minutes a frame from frame 12.

Stress run
~~~~~~~~~~

The bench's ``stress`` test is the scratch run above. The hot key starts at position 1 of row 273 (bank 1),
passes five occupied slots and hits in row 274, so it touches five banks. Lookups of 24 keys in other rows of
bank 1 (half of them present), malformed lookups, present and random keys, and rewrites of bank 1's rows with
0 to 3 hot-key lookups between the beats are mixed into 600 requests at each readiness of the result port:
0%, then 20%, then 70%. At 0% the bench requires ``req_ready`` to fall, and then drains the engine. A rewrite of
row 273 frees or fills one of its slots, so the hot key alternates between a miss in its first segment and a
hit in its second. Every result is judged by the scoreboard and its model, and the counters are read at the
end.

Sign-off takes twelve runs at most, and its design item failed with a thirteenth (``bench/runs: 13 runs (at
most 12)``). The stress test therefore follows the backpressure test in one run (``+test=backpressure
+then=stress``), and the bench runs a second test when ``+then`` names one.

======================================  ==========================================================
run                                     result
======================================  ==========================================================
``make properties``, stress at seeds    BENCH PASS, no assertion fired, 6,554 to 6,824 cycles, 0.39 to
1, 2, 3                                 0.50 s each on the unoptimized build
sign-off, ``--only bench,coverage``     bench 16 of 16 items and coverage 3 of 3 passed (lines 553 of
(signoff 1.6d)                          553, branches 255 of 255); the run
                                        ``test=backpressure,then=stress`` took 0.087 s against 0.035 s
                                        for the backpressure run alone
sign-off, ``--only design``             14 of 14 items passed with twelve runs
======================================  ==========================================================

Open
----

The whole draw stays at 26 of 30, exactly at the bar. Since its four survivors are equivalent, no test can add
margin on this draw, and a further survivor after an RTL change that moves the draw fails the item. Window entries
9 to 23 are never allocated and the resolver's age matrix never decides a pick in this RTL, so mutants drawn there
will always survive. The proof of the three properties is undecided, so they rest on the argument above, on
simulation and on the bounded run, which covers about ten edges of traffic after reset on the model with cut
points. The assertions are judged on the bench's traffic in ``make properties`` alone. They are not part of
sign-off's bench, so its mutants item does not see them. Mutant 96 lies in a bank and is not covered by the window
properties.
