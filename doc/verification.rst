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
error, ``+verbose`` prints every memory-side message). The same sources also
run in the four-state simulator, and in Verilator with
``+verilator+rand+reset+2``. The model checks itself with::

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
fill sent before it, an Upgrade is granted with data once the sector has been
invalidated, WriteBack requests and their ``mem_wb`` beats are joined by slot
in either order before a later request of the line is served, probe answers
and their beats are joined the same way, and everything is dropped when
``mem_active`` falls. It never sends a fill for a line with an unanswered
probe, and never sends a fill and a probe for one bank in the same cycle.

Messages. Each ``mem_req`` is checked against the directory: ReadShared and
ReadUnique only for a sector the slice does not hold, Upgrade only for S or O,
WriteBack only for E, M or O, CleanEvict only for S or E, a merge entry or slot
of the request's own bank, no second request for a pending sector, no reuse of
a pending merge entry, and no request ahead of the eviction that a probe
answer promised. Each probe answer is checked against the probe table for the
directory state, with the data flags, slot and id. A message without a credit,
a credit returned that was never used, any valid while ``mem_active`` is low,
and an unknown valid or credit fail the run.

Other slices. During random runs the home agent takes a line back with an
invalidating probe once no request for it is in flight, and then writes new
values into memory for every sector the slice gave up, as another slice would.
A stale copy kept by the slice then shows as wrong read data.

Resets. While ``core_rst_n`` is low, from 1 ps after the assertion and at
every core edge, every ``upP_req_ready``, ``upP_rsp_valid``, ``mem_req_valid``,
``mem_wb_valid``, ``mem_prs_valid`` and ``mem_active`` must be low. The ports
and ``mem_active`` must be ready within 80 core cycles of the release. While
``fabric_rst_n`` is low ``ahb_hreadyout`` must be low, and from the release on
it must be high. A register access starts in the fabric cycle after every
fabric reset and must read ID and the reset value of CTRL. Requests presented
during a core reset stay valid and are accepted in the first cycle that the
port is ready.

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
                    fraction, fabric reset swept over 24 fabric cycles,
                    both swept against each other, a line dirty before a
                    core reset probed after it, a reset during a
                    ``mem_req`` or ``mem_wb`` transfer, and an access
                    held through each reset
``+test=review``    directed tests of review findings 1 to 7 and 11       Gorget-L2S design review, findings 1 to 7 and 11
``+test=races``     directed tests of the second review's cases 1 to 4    second review cases 1 to 4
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
7     fill then invalidating or shared probe of the same sector 1 to 3 cycles      ``review_fill_then_probe``
      apart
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
3     eight dirty sets, fills stalled, eight read misses with dirty victims and    ``race_full_table``
      three more to other sets, a probe of another line of the bank, then the
      fills; once with ``mem_req`` credits flowing and once withheld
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
ways                                                ``review_merge_entries``,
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
fill for a sector that is not pending               ``review_unexpected_fill``,
                                                    ``limit_random``, stress seed 3
registers: ID, CTRL, STATUS, ERROR, counters,       ``limit_registers``, ``limit_illegal``,
unmapped addresses, other transfer sizes            ``limit_count_enable``,
                                                    ``limit_long_reset``
=================================================== ===================================

Results
-------

``tests/run_bench.sh`` on the RTL of commit 01b00b0, in Verilator 5.046:

=================== ======= ========== =====================================================
run                 result  wall time  first failure
=================== ======= ========== =====================================================
workload            pass    0.6 s
reset               pass    0.8 s
review              fail    0.1 s      cycle 1231: a read hit of port 3 to bank 3 is not
                                       accepted while port 3's own two read misses in bank
                                       3 wait for fills
races               pass    0.6 s
limits              pass    0.6 s
stress seed 1 to 4  pass    0.7 to
                            1.4 s
=================== ======= ========== =====================================================

The whole list takes 32 s with the build, of which the build takes 30 s.

The workload run printed these figures:

=================================== ======== ========== ============================
figure                              measured target     note
=================================== ======== ========== ============================
``sectors_per_cycle``               3.999    at least   about one lost sector in
                                             4.0        1,000 cycles, reads alone too
``read_hit_cycles``                 9        at most 10
``partial_write_sectors_per_cycle`` 2.000    2.0
=================================== ======== ========== ============================

The four-state simulator gives the same results. Under
``+verilator+rand+reset+2`` every run stops in the first core cycle, before
any check of the bench, on an immediate assertion inside the bank
(``l2s_bank_channel`` or ``l2s_bank_resources``, depending on the seed) that
fails while reset is asserted.

Readings of the interface
-------------------------

The interface is silent on a few points. The bench takes the reading that a
user of the block would expect:

* A probe answer's state field is checked only for the probed sectors.
* ``ahb_hreadyout`` must be high in the first fabric cycle after the release
  of ``fabric_rst_n``, as the interface's Resets section says.
* The snapshot age of 48 core and 12 fabric cycles also holds during a core
  reset, so a long core reset reads STATUS and the counters as 0.
* A hit is served while misses wait, also when the same port sent those
  misses to the same bank.
* When a fill and a probe for one bank arrive in the same cycle, their order
  is not defined, so the home agent never sends them together.
* A reset asserted exactly on a clock edge may or may not complete the
  transfer of that edge, so the bench asserts resets 10 ps off the edge.

Reference model
---------------

``model/l2s_ref.py`` serves requests one at a time and keeps, for each bank,
the sets, the tree-PLRU bits and the merge entries. It sends the memory
requests of the event table, evicts a victim with a WriteBack for M and O and
a CleanEvict for E and S ahead of the miss, installs fills under the stored
write mask, drops fills for sectors that are not pending, answers probes by
the probe table (I for a sector whose fill is pending), and keeps the
counters. Its self-test walks these rules and prints ``N passed, N failed``.
