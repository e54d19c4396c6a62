Gorget-L2S verification
=======================

The slice ``l2s_slice`` is checked by one self-checking top-level testbench,
``l2s_slice_tb``, written from the Gorget-L2S interface alone. The bench drives
the four upstream ports, plays the home agent on the memory side and the
AHB-Lite master on the register port, and checks every response, every
memory-side message and every register read against the reference behaviour.
A Python model, ``model/l2s_ref.py``, states the same port behaviour in
executable form.

Running the bench
-----------------

You build the bench once in Verilator and run it once for each entry of the
run list::

    tests/run_bench.sh

The script prints one line for each run with its wall time, and the figures
that the run printed. It exits with 1 when a run fails. ``BENCH_ARGS`` adds
plusargs to every run (``+max_errors=20`` keeps a run going after its first
error, ``+verbose`` prints every memory-side message). ``BENCH_RANDOM_START=N``
builds the bench with ``--x-initial unique --x-assign unique`` into its own
folder and runs every entry from a random start state drawn from seed ``N``.
The same sources also run in the four-state simulator. The model checks
itself with::

    python3 model/l2s_ref.py --self-test

Each run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` with the
time, the core cycle and the reason. A run stops at its first error unless
``+max_errors`` says otherwise. A watchdog ends a run after 200,000 core cycles,
and any request that stays unanswered for 20,000 cycles fails the run.

Bench structure
---------------

=========================== =====================================================
file                        content
=========================== =====================================================
``tb/l2s_slice_tb.sv``      clocks, resets, the design as ``dut``, monitors of
                            the reset rules, and the tests
``tb/l2s_tb_pkg.sv``        types, memory image, scoreboard, request records,
                            home-agent controls and register command queue
``tb/l2s_tb_client.sv``     one upstream port: presents queued requests, paces
                            ``upP_rsp_ready`` and hands responses to the
                            scoreboard
``tb/l2s_tb_home.sv``       home-agent model
``tb/l2s_tb_ahb.sv``        AHB-Lite master, one transfer at a time
``tests/run_bench.sh``      build and run every entry of the run list
``model/l2s_ref.py``        reference model and its self-test
=========================== =====================================================

``core_clk`` runs at ``+period_ns`` (1.176 ns in every run) and ``fabric_clk``
at 2.5 ns, started 0.313 ns later so that the two clocks drift against each
other. Both resets are asserted from time 0 and released after their minimum
length, 20 ns, which is both 16 core and 8 fabric cycles.

A reset change that falls on an edge of either clock is moved in steps of
10 ps until it is clear of every edge of both clocks. The resets are
asynchronous, so this changes no test. A simulator may run the bench's drive
and the samples of one edge in either order, and logic derived from a reset
may miss a change made in the time step of a clock edge, as the mutant
check's reset instrumentation did. On a rising edge of the reset's own clock
the move makes the outcome fixed: every transfer of that edge comes before
the assertion and is lost with it. The bench pulses both resets side by side
from one task whose branches count themselves, because Verilator's split
output lost the state of a fork-join and the mutant check's build did not
compile.

What is checked
---------------

Data. The scoreboard keeps, for each sector, the history of values that the
accepted writes produce in the order in which one port sent them. A read
must return a value of that history that was current at some point between
its acceptance and its response. The lower end of that window is the latest
acknowledged write and every earlier write or read of the same port, so a
read after a write of the same port must see the write. Random traffic lets
only one port have writes to a sector in flight at a time, because the order
of two ports' writes to one sector is free. One directed case writes one
sector from two ports at once and accepts either write as the result.
Acknowledges and errors must carry data 0.

Completion. Every accepted request must get exactly one response with its id.
A response whose id matches no request fails the run, and so does a request
that is not answered in time. At the end of every run the bench waits until
the slice is idle and every credit is back.

Home agent. The model keeps a memory image and a directory of the state that
it granted for every sector. It follows the home-agent rules of the
interface: credits are returned after random delays without waiting for any
message, fills and probes are sent only with credits, a probe follows every
fill sent before it, including a fill sent in the same cycle, an Upgrade is
granted with data once the directory no longer lists the sector,
WriteBack requests and their ``mem_wb`` beats are joined by slot in either
order before a later request of the line is served, probe answers and their
beats are joined the same way, and everything is dropped when ``mem_active``
falls. It orders what it receives for one sector by its arrival. A WriteBack
or CleanEvict that arrives while a probe of its line waits for its answer is
newer than that answer, which then leaves the sector in I. A listed sector
that a probe finds in I is owed an eviction, and a CleanEvict that arrives
for it after the answer is dropped. It sends a fill for a line with an
unanswered probe only where a case asks for the fill in the cycle after the
probe. That fill is newer than the answer, so the answer is judged against the
directory as it was when the probe was sent, and the sector keeps the fill's
state. Fills are sent only in answer to requests, except for the
unexpected fills that some runs inject on purpose. Those name a free entry
while the bank is idle, or another sector of an entry whose own fill has not
been sent, so that none of them can meet the allocation that protocol case M1
describes (Gorget-L2S protocol models, Cases). ``home_prs_delay`` holds probe
answers back on their way to the directory, so that later evictions overtake
them.

Messages. Each ``mem_req`` is checked against the directory: ReadShared and
ReadUnique only for a sector the slice does not hold, Upgrade only for S or O,
WriteBack only for E, M or O, CleanEvict only for S or E, a merge entry or slot
of the request's own bank, no second request for a pending sector, no reuse of
a pending merge entry, and no request ahead of the eviction that a probe
answer promised. Each probe answer gives the state that the probe found, and
it is checked against the directory with the data flags, slot and id:

============ ==========================
directory    state found
============ ==========================
I            I
S            S or I
E            E, M or I
O            O or I
M            M or I
============ ==========================

A sector found in M or O must send data, and no other sector may. The state
after the probe follows from the interface's probe table, and the state field
must be 0 for every sector outside the probe's mask. A message without a credit,
a credit returned that was never used, any valid while ``mem_active`` is low,
and an unknown valid or credit fail the run.

Slots and probe order. A writeback slot must not carry a second beat before
the WriteBack that names its first beat has arrived, nor a second WriteBack
before the first one's beat. A WriteBack and a beat of one slot in the same
cycle are joined WriteBack first. A request that a probe's own change of its
sector caused must not arrive before that probe's answer. From the ports this
can be told only for an Upgrade after a shared probe of a sector listed in E
or M, and for a ReadShared or ReadUnique after an invalidating probe of a
listed sector. The check of a sector ends when an eviction of it arrives,
because a new miss may follow that eviction.

Other slices. During random runs the home agent takes a line back with an
invalidating probe once no request for it is in flight, and then writes new
values into memory for every sector the slice gave up, as another slice would.
A stale copy kept by the slice then shows as wrong read data.

Resets. From 4 core cycles after a ``core_rst_n`` assertion, and at every core
edge while it is low, every ``upP_req_ready``, ``upP_rsp_valid``,
``mem_req_valid``, ``mem_wb_valid``, ``mem_prs_valid`` and ``mem_active`` must
be low, and every ``upP_rsp_valid`` stays low until ``mem_active`` rises. The
scoreboard drops every accepted request at the assertion. A request transfer
in the cycles before the outputs are quiet is complete and its request is
lost, and a response transfer in those cycles may answer a dropped request.
The home agent drops every memory-side transfer after the assertion. The ports
and ``mem_active`` must be ready within 80 core cycles of the release.
Requests presented during a core reset and not transferred stay valid and are
accepted in the first cycle that the port is ready. Every run starts with both
resets asserted from a random start state, so the bench judges its outputs
from 4 core cycles into that first reset.

While ``fabric_rst_n`` is low ``ahb_hreadyout`` must be low. It must be high
at every fabric edge later than 5 fabric cycles after the release, and once
it has risen it must stay high. The AHB-Lite master starts a transfer only in
a cycle after it has seen ``ahb_hreadyout`` high, and the first transfer after
every fabric reset reads ID and the reset value of CTRL.

STATUS, ERROR and the five counters must read 0 in every read whose address
phase starts 8 fabric cycles or more after a core reset assertion, until
``mem_active`` rises. An earlier read may still show the values from before
the reset.

Registers. Counters are compared with the bench's own count at idle, after the
snapshot age of 48 core and 12 fabric cycles: REQS, HITS as REQS less errors
and less ReadShared, ReadUnique and Upgrade requests, MEMREQS, FILLS (dropped
fills too), PROBES, ERROR and STATUS.

Runs
----

The run list is also the sign-off configuration's, and the gate-level and
random-start runs reuse it.

========================= ===================================================== ===================================================
run                       content                                               covers
========================= ===================================================== ===================================================
``+test=workload``        warms 64 lines a bank with full writes, streams read  requirements, Function and Known risks; review
                          hits and full-sector writes one port a bank for 3,000 findings 12 and 13
                          cycles, then partial writes for 1,000 cycles, then
                          uncontended read hits from every port to every bank;
                          prints the figures and checks the counters
``+test=reset``           core reset alone in mid-traffic, fabric reset alone,  requirements, resets; interface, Resets; second
                          both in either order and at once, core reset swept    review cases 5 and 6
                          over 64 core cycles in steps of 2 cycles and a
                          fraction with register reads running across it,
                          fabric reset swept over 24 fabric cycles, both swept
                          against each other, a line dirty before a core reset
                          probed after it, a reset during a ``mem_req`` or
                          ``mem_wb`` transfer, a reset on the edge of a request
                          transfer and half a cycle before it, and an access
                          held through each reset
``+test=review``          directed tests of review findings 1 to 7 and 11, and  Gorget-L2S design review, findings 1 to 7 and 11;
                          of protocol cases M1 and P1                           protocol cases M1 and P1
``+test=races``           directed tests of the second review's cases 1 to 4,   second review cases 1 to 4; protocol cases M2 to M4
                          a table of dirty evictions, probes behind withheld
                          credits, protocol cases M2 and M3, M4 in every bank,
                          16 rounds of victims with mixed dirty and clean
                          sectors in every bank with the table full, and
                          bank 3's table held full of WriteBacks and misses
``+test=limits``          the limit cases of the Client requests and            interface, Client requests, Memory-side protocol,
                          Memory-side protocol tables, the registers, hits in   Registers, AHB-Lite port
                          a bank whose table holds WriteBacks without credits,
                          and random traffic with unexpected fills
``+test=stress``          with ``+seed=1`` to ``+seed=4``: random traffic,      every rule above under random timing
                          probes and other-slice writes on 24 or 60 lines;
                          seeds 1 and 3 add long stalls of fills and of each
                          credit channel, slow fills up to 300 cycles and
                          response back-pressure; seed 2 puts six lines in one
                          set of each bank; seed 3 adds unexpected fills and
                          50% ``upP_rsp_ready``; every run ends by reading
                          every line back
``+test=writeback_slot``  all four ports write every sector of two sets of      interface, Memory-side protocol (one WriteBack and
                          eight lines in every bank, half partially, so that    one beat a slot); top, Writeback buffer
                          every eviction is dirty: grants 0 to 4 cycles after
                          each request and credits in the next cycle, into
                          empty sets and then into dirty ones, then
                          ``mem_req`` credits 10 to 30 cycles late, then
                          grants 2 to 10 cycles late, then ``mem_req``
                          credits withheld for 150 of every 180 cycles, so
                          that every bank holds at least 4 slots (7 or 8 in
                          the run) whose beat has arrived while the
                          WriteBack waits; after each round memory must hold
                          the last write of every sector that the slice
                          holds in I or S; every line read back
``+test=probe_order``     a probe of sectors 0 and 3 whose answer waits for     interface, Memory-side protocol (order by
                          probe slot 28+3, which holds a beat while every       arrival); top, Merge buffer;
                          ``mem_wb`` credit is withheld; a write of sector 0    interface, Memory-side protocol (a probe meets
                          in E after a shared probe and a read of sector 0      pending transactions, fills and probes in order)
                          after an invalidating one, 5 to 80 cycles after
                          the probe; the request of sector 0 must follow
                          the answer. In every bank, with sector 0 in E, a
                          ReadShared of sector 1 pending and probe slot
                          28+1 holding a beat, an invalidating probe of
                          sectors 0 and 1 with the fill of sector 1 in the
                          next cycle: the answer must find E and I without
                          data, and the line read back must miss in
                          sectors 0, 2 and 3 only
``+test=fill_stall``      ports 1 and 2 miss eight times in each of banks 1     interface, Bank partition ports (fills are
                          and 2 with their fills held, while ports 0 and 3      always taken); protocol models, Decisions
                          hold ``upP_rsp_ready`` low behind twelve hits each;
                          the sixteen fills must be taken within 200 cycles
                          of their release, then a read miss to bank 3 and a
                          shared probe of bank 1 each within 200 cycles, then
                          every held response arrives
``+test=probe_stream``    bank 2 holds four lines in M and four of its lines    interface, Upstream ports (every accepted request
                          are absent; for 3,200 cycles the home agent sends a   gets its response); top, Merge buffer (a request
                          shared probe of random sectors of one of the eight    waits only for the probes taken before it)
                          lines whenever it holds a ``mem_prb`` credit and the
                          line has no probe open, with credits returned 0 to
                          6 cycles after each message; a read miss, a write
                          miss and a read miss of other lines of bank 2 at
                          cycles 200, 1,200 and 2,200 must each reach
                          ``mem_req`` within 200 cycles of acceptance and
                          after at most eight probe answers; at least 100
                          probes must be answered
========================= ===================================================== ===================================================

The run list holds ``+test=memory_side``, which runs ``writeback_slot``,
``probe_order``, ``fill_stall`` and ``probe_stream`` in turn, because the sign-off command
takes at most twelve runs and the eco revision adds two.

Review findings
---------------

===== =========================================================================== ===========================
#     test                                                                        run
===== =========================================================================== ===========================
1     read miss to L held at the home agent, reads of sectors 2, 3 and 1 and a     ``review_parked``
      write of sector 2 parked behind it, two probes of another line of the bank
      answered while they wait
2     four sectors of an absent line back to back in every bank, exactly four      ``review_same_line``,
      ReadShared; write miss then read of the same sector from one port            ``review_write_then_read``
3     fills stalled with all eight merge entries of bank 3 held, a read hit to     ``review_merge_entries``
      bank 3, then write misses in all banks
4     six misses to one set back to back, from one port and from four ports,       ``review_one_set``
      then every line read back
5     probe invalidate of A, partial write to B of the same set and a read of A,   ``review_probe_partial``
      at offsets of 0 to 7 cycles, then a second invalidation that must find no
      copy
6     five misses to one set with fills held: exactly four memory requests, then   ``review_busy_ways``
      all five lines read
7     fill then invalidating or shared probe of the same sector in one cycle and   ``review_fill_then_probe``
      1 to 3 cycles apart
8-10  floorplan, IR drop and cell counts, covered by layout and synthesis runs    none in the bench
11    fills for two sectors of an allocated entry that are not pending, and for    ``review_unexpected_fill``
      two unallocated entries; credits must return and data stay intact
12    ``FIGURE read_hit_cycles``                                                   workload
13    ``FIGURE partial_write_sectors_per_cycle``                                   workload
===== =========================================================================== ===========================

Second review cases
-------------------

===== =========================================================================== ===========================
case  test                                                                        run
===== =========================================================================== ===========================
1     a read of line A from another port issued 4 cycles before to 13 cycles      ``race_last_fill``,
      after the fill that ends A's only transaction; ten dirty evictions with     ``race_writeback_slot``
      ``mem_wb`` credits withheld for 600 cycles, then every line read back
2     port 0 holds ``upP_rsp_ready`` low for 3,000 cycles behind 64 read hits      ``race_response_hold``
      while ports 1 to 3 read, then four write misses one a bank
3     eight dirty sets, fills stalled, eight read misses with dirty victims and    ``race_full_table``,
      three more to other sets, a probe of another line of the bank, then the      ``race_table_of_writebacks``,
      fills; once with ``mem_req`` credits flowing and once withheld; four misses  ``race_probe_backpressure``
      whose victims have four dirty sectors each with ``mem_req`` credits
      withheld and a probe meanwhile; five probes of one bank with ``mem_prs``
      and ``mem_wb`` credits withheld
4     write miss into a set of four fully dirty lines: exactly one victim writes   ``race_dirty_victim``
      back all four sectors, then all five lines read
5     a line dirty before a core reset is probed shared and invalidating after     ``reset_dirty_line``
      it, and must answer I without data
6     core reset asserted while ``mem_req_valid`` or ``mem_wb_valid`` is high, at   ``reset_during_request``
      12 offsets within the cycle
===== =========================================================================== ===========================

The table of read misses can hold at most eight fills, one for each merge
entry of the bank. Case 3 fills the rest of the table with writebacks of
dirty victims, and in its second pass withholds ``mem_req`` credits so that
those writebacks stay in the table.

Two more cases of the races run fill the table with evictions.
``race_victim_mix`` runs 16 rounds in which every bank allocates four new
lines in two sets, each sector randomly written, read or left absent, while
fills and ``mem_req`` credits are withheld. Reads are granted S, so a
WriteBack of a clean sector fails at the home agent and a CleanEvict of a
written one fails the read-back. ``race_table_shapes`` first takes every
``mem_req`` credit, so nothing leaves the table, and then allocates in bank 3
0 or 1 misses without a victim followed by misses whose victims hold one
written sector. The two passes hold 16 and 15 table entries, WriteBacks and
misses in alternating order and shifted by one entry between the passes,
until the credits return.

Protocol model cases
--------------------

Each case of Gorget-L2S protocol models, Cases, is a directed test. M1 is a
fault of a home agent that sends a fill without a request, so its test sends
the unexpected fills where the interface defines the outcome.

===== =========================================================================== ===============================
case  test                                                                        run
===== =========================================================================== ===============================
M1    fills for all eight free merge entries of bank 1 with the slice idle, then  ``review_unexpected_fill``
      eight read misses in bank 1 that allocate those entries; credits must
      return and every read must get its own grant's data
M2    a sector held in E is probed shared (found E), its line is evicted while    ``race_probe_overtakes_evict``
      every ``mem_req`` credit is withheld, and an invalidating probe finds I;
      the CleanEvict must then arrive, be dropped, and a later read must get
      data
M3    a sector held in E is probed shared with the answer held back 20 to 50      ``race_answer_after_eviction``
      cycles while its line is evicted and read again; the CleanEvict and the
      new ReadShared reach the directory before the answer, which must not
      bring back S
M4    in every bank, a sector held in E is written (E to M without a request)     ``race_silent_owner``
      and evicted while ``mem_req`` credits are withheld; an invalidating probe
      finds I, and the WriteBack that follows must bring the written data. A
      clean E sector probed the same way is found in E and owes nothing
P1    a write miss and two or three reads of its line from one port in the        ``review_parked_retry``
      following cycles, with the fill released 0 to 11 cycles after the miss
      and no other traffic; every read must be answered within 500 cycles
===== =========================================================================== ===============================

M2 and M4 fail the run unless the probe answer reached the directory before
the eviction, and M3 unless an eviction reached it before the answer, so each
case checks that its race happened.

Interface limit cases
---------------------

=================================================== ===================================
case                                                test
=================================================== ===================================
two ports, same sector, at least one write          ``limit_shared_line`` (two full
                                                    writes at once; either may win)
one port, same sector, write then read              ``limit_read_after_write``,
                                                    ``review_write_then_read``
one port, same line, any two requests               ``review_parked``, scoreboard order
line with a pending transaction                     ``review_parked``, ``race_last_fill``
full table, no merge entry or writeback slot, busy  ``race_full_table``,
ways                                                ``race_table_of_writebacks``,
                                                    ``review_merge_entries``,
                                                    ``race_writeback_slot``,
                                                    ``review_busy_ways``
zero memory-side credits                            ``limit_credit_stall`` (over 2,200 cycles
                                                    without credits; 32 hits of port 3
                                                    each answered within 100 cycles),
                                                    ``limit_writebacks_waiting`` (32 hits
                                                    in bank 3, each within 100 cycles,
                                                    while 15 of its table entries wait
                                                    for mem_req credits), stress seeds 1
                                                    and 3
illegal opcode                                      ``limit_illegal``, every random run
probe against a pending ReadShared or ReadUnique    ``limit_probe_fill``
probe against a pending Upgrade                     ``limit_probe_upgrade`` (shared and
                                                    invalidating)
probe against a WriteBack not yet sent              ``limit_probe_writeback``
fill and probe of one bank in the same cycle        ``review_fill_then_probe``, random
                                                    probes of every random run
fill for a sector that is not pending               ``review_unexpected_fill``,
                                                    ``limit_random``, stress seed 3
registers: ID, CTRL, STATUS, ERROR, counters,       ``limit_registers``, ``limit_illegal``,
unmapped addresses, other transfer sizes            ``limit_count_enable``,
                                                    ``limit_long_reset``
=================================================== ===================================

Results
-------

``tests/run_bench.sh`` with the bench of commit 9931fa7 on the RTL of commit
a6a1336, in Verilator 5.046, four runs side by side:

=================== ======= ========== ================
run                 result  wall time  core cycles
=================== ======= ========== ================
workload            pass    0.7 s      8,178
reset               pass    1.5 s      17,531
review              pass    0.5 s      7,271
races               pass    2.3 s      28,389
limits              pass    0.8 s      11,442
stress seed 1 to 4  pass    0.6 to     13,087 to 20,132
                            1.0 s
=================== ======= ========== ================

The runs take 9.2 s together, and the whole list about 40 s with the build.
Every run also passes with ``BENCH_RANDOM_START`` 1 to 3, and in the
four-state simulator (commit 286153c for all nine runs, and the races run
again on commit 9931fa7). In the reset run, 105
requests and 99 memory-side messages were transferred after an assertion and
dropped, so the clocked reset rule is exercised.

The runs ``writeback_slot``, ``probe_order`` and ``fill_stall``, and the slot
check of the home agent, fail on the RTL of commit 111b1f2 in both revisions,
in Verilator 5.046. The three runs fail the same way in the four-state
simulator. These are open misses of the RTL, and the table gives the first
failure of each run that fails.

======================== ========== ===========================================================
run                      revision   first failure (core cycle)
======================== ========== ===========================================================
``writeback_slot``       base       805: slot 0 carries a second beat before the WriteBack that
                                    names its previous beat (sets of dirty lines, prompt credits)
``writeback_slot``       eco        498: the same on slot 98 (empty sets, prompt credits)
``probe_order``          both       the Upgrade of sector 0 arrives 44 cycles after the shared
                                    probe and 199 cycles before its answer
``fill_stall``           both       4 fills unsent and all 8 fill credits with the slice 200
                                    cycles after the fills were released
``reset``, ``races``,    both       slot check
``stress`` seeds 1 to 4
``sectors``              eco        slot check, in case ``victim_sectors`` (cycle 231 in its own run)
======================== ========== ===========================================================

The workload run printed these figures:

=================================== ======== ========== ===================================
figure                              measured target     note
=================================== ======== ========== ===================================
``sectors_per_cycle``               4.000    at least   12,000 transfers in 3,000 cycles,
                                             4.0        no cycle with ``upP_req_ready`` low
``read_hit_cycles``                 10       at most 10 9 before commit 5828506, which uses
                                                        the one spare rank
``partial_write_sectors_per_cycle`` 2.000    2.0        ready low every second cycle
=================================== ======== ========== ===================================

The window of a stream opens 200 cycles after the stream starts and closes
20 cycles before it stops. Each port counts its own transfers, the cycles in
which it held a request with ``upP_req_ready`` low, and the cycles in which it
had no request, and the run prints all three with the first cycles of low
ready. In every window the ports had a request in every cycle.

The sign-off command's function checks on the RTL of commit a6a1336. Each
figure names the output folder of its run under ``build/``:

============ ======= ============================================ =================
check        result  figures                                      run
============ ======= ============================================ =================
design       pass    14 of 14 items                               signoff-bench5
bench        pass    9 runs, 37 s in all with the build           signoff-bench5
coverage     pass    lines 100% (1,232), branches 100% (505)      signoff-cov5
mutants      pass    29 of 30 caught over all modules (bar 26),   signoff-mut5,
                     16 of 20 in control logic (bar 14)           bench of 50679fc
mutants      pass    29 of 30 and 17 of 20                        signoff-mut6,
                                                                  bench of e21e2ff
mutants      pass    29 of 30 and 17 of 20                        signoff-mut7,
                                                                  bench of 9931fa7
============ ======= ============================================ =================

Each was run as ``signoff run signoff/l2s_slice.toml --only CHECKS --out
build/RUN``, the mutant check with ``-j 8``. The first mutant run with every
run passing with no mutant on was ``signoff-mut5``. Before it, the reset run
failed inside the check at cycle 2518, because the check's lost-reset
instrumentation derives a flop's reset from ``fabric_rst_n`` and Verilator
missed that net's fall in the time step of a ``core_clk`` edge, and then the
bench did not compile with split output (see Bench structure). In
``signoff-mut6`` the check set aside mutant 101 by its RAM rule instead of
leaving it a survivor, and drew another, which was caught.

Coverage and the bench ran with the bench of commit 9931fa7. The branch
that no run reached before, the wrap of the transaction table's send pointer
after entry 15, is now reached with the cases added to the races run, which
hold bank 3's table full while no memory request can leave.

Mutant survivors
----------------

The places are as the mutant check prints them, with the survivors of
``signoff-mut5`` and of the check's run on the bench of commit a29f0db
(output folder ``build/ci/signoff-mutants-slice``). That run caught 28 of 30
mutants over all modules (bar 85%) and 16 of 20 in control logic (bar 70%).
Its survivors are 7, 17, 102, 108, 110 and 112. Mutants 7, 102, 110 and 112
of that draw are the old survivors 6, 101, 109 and 112, with the same changes,
and keep their rows and answers below under the old numbers (101 is reported
at line 355 there). With the cases added for mutant 17, the same check in the
CI run of commit 9193f17 caught 29 of 30 and 16 of 20, with survivors 7, 102,
108, 110 and 112, and so did the check on the RTL and bench of commit 242d0f0
(``make signoff-mutants-slice``).

To answer a survivor, its place and change in the check's mutant list (one
line of the RTL each) were read to learn which behaviour it alters, with the
few lines that say what the changed signal means. The expected behaviour of
each new case comes from the interface specification and the other
documents, and no other part of the RTL was read for the bench. Mutants 17
and 92 are killed by new cases. Mutants 6, 108, 109 and 112 have no effect at
the ports within the interface's rules, and for mutant 101 no effect was
found. Mutants 6, 101, 109 and 112 survive in ``signoff-mut7``, and both
draws stay above their bars with them.

You can show a kill on a copy of the RTL outside the repository with the
one-line change applied, built and run by ``tests/run_bench.sh`` with
``BENCH_RTL`` and ``BENCH_BUILD`` set to the copy and a build folder of its
own. A change of one instance is made there in a renamed copy of its module.

===== ================================================= ====================================================
#     change                                            answer
===== ================================================= ====================================================
6     the reset of the first stage of the count         none possible. The stage then follows CTRL[0] through
      enable's synchronizer into ``core_clk`` is lost   the core reset, so counting may start one core cycle
      (``l2s_sync``, line 16)                           earlier after the release. No counted transfer can
                                                        happen then: the ports are not ready, ``mem_req`` is
                                                        quiet and no fill is owed until ``mem_active`` rises,
                                                        and the counters must read 0 until then
92    an eviction at one index of bank 3's table no     killed in ``signoff-mut7`` by ``race_table_shapes``
      longer updates that entry's dirty flag            (a write stays unanswered). ``race_victim_mix``,
      (``l2s_bank_table``, line 359)                    M4 in every bank and ``limit_writebacks_waiting``
                                                        came first and did not kill it
17    bank 3's probe record reports no sectors left to  killed by ``probe_fill_case`` of ``+test=probe_order``
      issue (``l2s_bank_probe``, line 51), so B0 no     in bank 3. Probe slot 28+1 holds a beat, the probe
      longer holds a fill behind a probe until the      of sectors 0 and 1 waits for it, and the fill of
      probe's sector operations have issued             sector 1's ReadShared behind the probe issues first.
                                                        The answer then finds sector 1 in E instead of I
                                                        (``probe 27 (invalidate) of sector 000005fc9fd:
                                                        directory I, found E without data``), and the
                                                        line read back misses in sector 1 too
101   the reset of bank 2's table entry kinds is lost   no effect found. Random starts, core resets in
      (``l2s_bank_table``, line 336)                    mid-traffic and the stress seeds 5 to 28 pass with
                                                        it. The interface defines no behaviour of a free
                                                        entry, and the check set the same mutant aside in
                                                        ``signoff-mut6``
109   the response crossbar's merge-data arbiter        none possible. The arbiter then rotates only in
      updates its round-robin priority when it does     cycles without a transfer, which changes only the
      not advance (``l2s_rr_arbiter``, line 27)         order in which two banks' write data enter the merge
                                                        buffer. Each bank owns its merge entries, and with
                                                        eight entries a bank cannot present data every
                                                        cycle, so no bank is starved and no order the
                                                        interface fixes changes
108   the index register of bank 1's pick of a slot to  none possible. The pulse register is loaded as
      free loads in every cycle, not only with a        before, so bank 1 gets every ``home_slot_free``
      release (``l2s_wb_buf``, line 218)                pulse in the same cycle and with the same
                                                        ``home_slot_index``. Only the index between pulses
                                                        changes, and the interface gives the index only
                                                        with its pulse (Bank partition ports). With the
                                                        change, every run, the ``+test=writeback_slot``
                                                        round with ``mem_req`` credits withheld included,
                                                        prints the same memory-side trace with ``+verbose``
                                                        as without it, cycle for cycle
112   the fabric side copies the status holding         none possible in simulation. The copy then follows
      register in every fabric cycle instead of behind  the holding register a fabric cycle after each load,
      the synchronized acknowledge                      so a read shows values no older than before. The
      (``l2s_status_sync``, line 137)                   interface bounds only the age of a read, and the
                                                        fault is a capture across clock domains, which the
                                                        crossing check covers
===== ================================================= ====================================================

ECO revision
------------

The eco revision's bench changes are patches (``eco/*/bench.patch``) that
``make eco-source`` applies to a copy of the sources after the RTL patches.
They were written from the specification's and the interface's ECO sections
alone. Two runs join the list:

==================== =====================================================
run                  cases
==================== =====================================================
``+test=sectors``    disjoint sectors proceed (misses, hits, a partial
                     write, two Upgrades of one line); one port's requests
                     to other sectors served first and to one sector in
                     order; four sectors of an absent line at once;
                     overlapping sectors park; a parked request woken by
                     its own sector's fill; a probe beside a fill of another
                     sector; requests to a line being evicted and behind a
                     fill that waits for an eviction; the model's
                     counterexamples E1 to E8; a victim's sector read after
                     its own CleanEvict; a second way of an evicted line;
                     same-line throughput
``+test=fill_flag``  a stray fill sets ERROR[1] and the merge buffer does as
                     the base revision; a fill of another sector of an
                     allocated entry does not; the bit stays set under
                     traffic; a 0 and bit 0 alone leave it; a set and a clear
                     that meet; each reset alone with a read in the first
                     cycle after it
==================== =====================================================

``make eco-bench`` runs every run on the eco revision, ``make eco-bench-cases``
each new case alone, and ``make test-eco-bench`` the new cases on the base
RTL, where 11 of them must fail and the others were seen to fail on faults
put into a local copy of the bench. The bank bench adds ``victim_sector_read``
and ``second_way``, which hold ``rsp_buf_ready`` low.

Results on 23 December (patched copies in build folders of their own):
``make eco-bench`` 11 of 11 runs pass, ``make eco-bench-cases`` 20 of 20,
``make test-eco-bench`` passes, and the bank bench 56 of 56. The same-line
workload gives ``FIGURE same_line_sectors_per_cycle`` 0.282 on the base
revision and 0.626 on the eco revision (the case alone). Gate-level runs of
the new cases were not made.

Of the base runs, only ``+test=review`` changes its outcome on the eco
revision: its cases for review finding 11 and protocol case M1 send fills
to unallocated merge entries, which now set ERROR[1], so ERROR reads 2. The
patched bench expects that. ``review_parked``, ``review_same_line`` and
``race_last_fill`` still pass but test less on the eco revision, because the
requests of other sectors no longer park.

One base behaviour was noted by this work and is open: after a fabric reset
alone, the first few reads of REQS and ERROR return 0 until the first status
snapshot crosses, although the specification's Resets section says every
register shows current values.

Readings of the interface
-------------------------

The bench reads three rules of the interface's Resets section where their
wording leaves a choice.

- The registers read 0 from 8 fabric cycles after a core reset assertion. The
  bench applies this to reads whose address phase starts at that time or
  later, because the data phase returns what the address phase selected.
- Requests in flight at the assertion are lost with no response, and a
  transfer in the next 4 cycles is complete. The bench therefore accepts a
  response transfer in those cycles for a request that the assertion dropped,
  and checks only its opcode.
- The home agent drops the slice's transfers from before the fall of
  ``mem_active``, so a transfer while ``mem_active`` is low would be taken as
  real. The bench requires every memory-side valid to be low while
  ``mem_active`` is low.

Reference model
---------------

``model/l2s_ref.py`` serves requests one at a time and keeps, for each bank,
the sets, the tree-PLRU bits and the merge entries. It sends the memory
requests of the event table, evicts a victim with a WriteBack for M and O and
a CleanEvict for E and S ahead of the miss, installs fills under the stored
write mask, drops fills for sectors that are not pending, answers probes with
the states they found (I for an absent line and for a sector whose fill is
pending) and changes the states by the probe table, and keeps the counters.
``HomeDirectory`` in the same file holds the home agent's rules for probe
answers and evictions. The self-test walks these rules and protocol cases M2
to M4 through both, and prints ``N passed, N failed`` (35 passed, 0 failed).
