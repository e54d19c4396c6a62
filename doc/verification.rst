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

A reset change that falls on a rising edge of its own clock is moved 10 ps
after that edge. A simulator may run the bench's drive and the ports' samples
of one edge in either order, and the move makes the outcome fixed: every
transfer of that edge comes before the assertion and is lost with it.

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
granted with data once the sector has been
invalidated, WriteBack requests and their ``mem_wb`` beats are joined by slot
in either order before a later request of the line is served, probe answers
and their beats are joined the same way, and everything is dropped when
``mem_active`` falls. It never sends a fill for a line with an unanswered
probe.

Messages. Each ``mem_req`` is checked against the directory: ReadShared and
ReadUnique only for a sector the slice does not hold, Upgrade only for S or O,
WriteBack only for E, M or O, CleanEvict only for S or E, a merge entry or slot
of the request's own bank, no second request for a pending sector, no reuse of
a pending merge entry, and no request ahead of the eviction that a probe
answer promised. Each probe answer is checked against the probe table for the
directory state, with the data flags, slot and id, and its state field must
be 0 for every sector outside the probe's mask. A message without a credit,
a credit returned that was never used, any valid while ``mem_active`` is low,
and an unknown valid or credit fail the run.

Other slices. During random runs the home agent takes a line back with an
invalidating probe once no request for it is in flight, and then writes new
values into memory for every sector the slice gave up, as another slice would.
A stale copy kept by the slice then shows as wrong read data.

Resets. While ``core_rst_n`` is low, from 1 ps after the assertion and at
every core edge, every ``upP_req_ready``, ``upP_rsp_valid``, ``mem_req_valid``,
``mem_wb_valid``, ``mem_prs_valid`` and ``mem_active`` must be low. The
scoreboard drops every accepted request at the assertion, so a transfer on the
edge before it needs no response, and the agents count no transfer on an edge
at which ``core_rst_n`` is low. The ports and ``mem_active`` must be ready
within 80 core cycles of the release. Requests presented during a core reset
stay valid and are accepted in the first cycle that the port is ready.

While ``fabric_rst_n`` is low ``ahb_hreadyout`` must be low. It must be high
at every fabric edge later than 5 fabric cycles after the release, and once
it has risen it must stay high. The AHB-Lite master starts a transfer only in
a cycle after it has seen ``ahb_hreadyout`` high, and the first transfer after
every fabric reset reads ID and the reset value of CTRL.

STATUS, ERROR and the five counters must read 0 from 4 fabric cycles after a
core reset is asserted until ``mem_active`` rises. The 4 cycles are the
specification's time for the fabric half of the status path to see the reset
(Gorget-L2S specification, Resets). A read in those first 4 cycles may still
show the values from before the reset.

Registers. Counters are compared with the bench's own count at idle, after the
snapshot age of 48 core and 12 fabric cycles: REQS, HITS as REQS less errors
and less ReadShared, ReadUnique and Upgrade requests, MEMREQS, FILLS (dropped
fills too), PROBES, ERROR and STATUS.

Runs
----

The run list is also the sign-off configuration's, and the gate-level and
random-start runs reuse it.

=================== ===================================================== ===================================================
run                 content                                               covers
=================== ===================================================== ===================================================
``+test=workload``  warms 64 lines a bank with full writes, streams read  requirements, Function and Known risks; review
                    hits and full-sector writes one port a bank for 3,000 findings 12 and 13
                    cycles, then partial writes for 1,000 cycles, then
                    uncontended read hits from every port to every bank;
                    prints the figures and checks the counters
``+test=reset``     core reset alone in mid-traffic, fabric reset alone,  requirements, resets; interface, Resets; second
                    both in either order and at once, core reset swept    review cases 5 and 6
                    over 64 core cycles in steps of 2 cycles and a
                    fraction with register reads running across it,
                    fabric reset swept over 24 fabric cycles, both swept
                    against each other, a line dirty before a core reset
                    probed after it, a reset during a ``mem_req`` or
                    ``mem_wb`` transfer, a reset on the edge of a request
                    transfer and half a cycle before it, and an access
                    held through each reset
``+test=review``    directed tests of review findings 1 to 7 and 11       Gorget-L2S design review, findings 1 to 7 and 11
``+test=races``     directed tests of the second review's cases 1 to 4,   second review cases 1 to 4
                    a table of dirty evictions and probes behind
                    withheld credits
``+test=limits``    the limit cases of the Client requests and            interface, Client requests, Memory-side protocol,
                    Memory-side protocol tables, the registers, and       Registers, AHB-Lite port
                    random traffic with unexpected fills
``+test=stress``    with ``+seed=1`` to ``+seed=4``: random traffic,      every rule above under random timing
                    probes and other-slice writes on 24 or 60 lines;
                    seeds 1 and 3 add long stalls of fills and of each
                    credit channel, slow fills up to 300 cycles and
                    response back-pressure; seed 2 puts six lines in one
                    set of each bank; seed 3 adds unexpected fills and
                    50% ``upP_rsp_ready``; every run ends by reading
                    every line back
=================== ===================================================== ===================================================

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
                                                    stress seeds 1 and 3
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

``tests/run_bench.sh`` on the RTL of commit 253ff85, in Verilator 5.046:

=================== ======= ========== ================
run                 result  wall time  core cycles
=================== ======= ========== ================
workload            pass    0.5 s      7,945
reset               pass    0.7 s      17,893
review              pass    0.3 s      5,221
races               pass    0.5 s      11,750
limits              pass    0.4 s      9,877
stress seed 1 to 4  pass    0.6 to     13,327 to 20,644
                            1.0 s
=================== ======= ========== ================

The whole list takes about 35 s with the build, of which the build takes
30 s. Every run also passes with ``BENCH_RANDOM_START`` 1 to 4 and in the
four-state simulator.

The workload run printed these figures:

=================================== ======== ========== ===================================
figure                              measured target     note
=================================== ======== ========== ===================================
``sectors_per_cycle``               4.000    at least   12,000 transfers in 3,000 cycles,
                                             4.0        no cycle with ``upP_req_ready`` low
``read_hit_cycles``                 9        at most 10
``partial_write_sectors_per_cycle`` 2.000    2.0        ready low every second cycle
=================================== ======== ========== ===================================

The window of a stream opens 200 cycles after the stream starts and closes
20 cycles before it stops. Each port counts its own transfers, the cycles in
which it held a request with ``upP_req_ready`` low, and the cycles in which it
had no request, and the run prints all three with the first cycles of low
ready. In every window the ports had a request in every cycle. The earlier
figure of 3.999 was an error of the bench, which divided the responses of
2,999 cycles by 3,000.

The sign-off command's function checks on the same RTL:

============ ======= ===========================================================
check        result  figures
============ ======= ===========================================================
design       pass    14 of 14 items
bench        pass    9 runs, 44 s in all with the build
coverage     pass    lines 100% (1,190 of 1,190), branches 99.6% (470 of 472)
mutants      error   every run fails on the RTL as synthesis reads it, with no
                     mutant on, so no mutant was judged
============ ======= ===========================================================

The two branches that no run reaches are the wrap of the transaction table's
send pointer after entry 15 and the ``else`` of ``if (rsp_prb_valid)`` in the
bank's probe unit. The wrap needs all 16 entries of one bank in use at once
with a memory request in the last. The races run holds 8 fills and the
evictions of 8 dirty victims with credits withheld, and the highest entry
that sent a request was 11.

On the RTL as synthesis reads it, every run sends a memory request for a
sector that the slice already holds, within the first 3,700 ns (for example
``+test=stress +seed=4``, 158.2 ns, cycle 134: ReadShared for a sector held
in S). The same build with the check's own macro and clock-gate models passes
on the RTL as written, so the difference comes from how the RTL is read, not
from the bench.

Readings of the interface
-------------------------

The interface says that STATUS, ERROR and the counters read 0 during a core
reset. The fabric half of the status path sees a core reset only after a
synchronizer (Gorget-L2S specification, Resets, 4 fabric cycles), and the
reset run read pre-reset values up to 8.9 ns after the assertion. The bench
takes the specification's 4 fabric cycles as the start of the rule.

Reference model
---------------

``model/l2s_ref.py`` serves requests one at a time and keeps, for each bank,
the sets, the tree-PLRU bits and the merge entries. It sends the memory
requests of the event table, evicts a victim with a WriteBack for M and O and
a CleanEvict for E and S ahead of the miss, installs fills under the stored
write mask, drops fills for sectors that are not pending, answers probes by
the probe table (I for a sector whose fill is pending), and keeps the
counters. Its self-test walks these rules and prints ``N passed, N failed``.
