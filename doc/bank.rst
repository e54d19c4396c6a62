Gorget-L2S bank pipeline
========================

The bank partition ``l2s_bank`` takes one sector operation a cycle into a
five-rank pipeline and keeps every coherence decision in one stage, B2. Its
ports are those of Gorget-L2S interface, Bank partition ports. This page gives
the decisions that the plan (Gorget-L2S architecture, Bank pipeline and
Transactions and coherence) leaves to the bank, so that you can read the RTL
and the bank testbench against it.

Pipeline
--------

=========== ============================== ====================================
stage       registers                      work
=========== ============================== ====================================
B0          request queue, home queue      choose one operation, drive the tag
            (two entries each), replay     and state macro addresses, reserve
            buffer, probe record           output space
B1          tag and state macros, ``b1_``  macro read of the set
            operation register
B2          none (logic only)              bypass, tag compare, state decode,
                                           table match, busy ways, victim,
                                           next state, park decision
B3          ``b3_`` register               state write (full word), tag write
                                           on allocation, table write, data
                                           macro read or full-sector write
B4          data macros, ``b4_`` register  way multiplexer, byte-masked merge
                                           and write of a partial sector
out         client response queue, buffer  registered outputs with queues
            data queue, probe answer
=========== ============================== ====================================

A read hit accepted on ``req_`` in cycle t is in the B0 queue in t+1, reads
the tag and state macros at the end of t+1, is decided in B2 in t+2, reads
the data macros at the end of t+3 and is in the output register in t+5.

Nothing after B0 is held. B0 inserts a bubble in these cases:

* The operation in B3 writes the tag. The tag macro has one port, so no
  operation that reads the tag issues in that cycle. An eviction read does
  not read the tag and may use the slot.
* The operation in B2 writes part of a sector (a write hit or an Upgrade
  grant whose mask is not all ones). It reads the sector in B3 and writes the
  merged sector in B4, so the data macros are busy in its B4 cycle.
* The output space that the operation may need is not free (see Output
  queues).

B0 issues, in this order: a probe operation, a fill, an eviction read, an
answer, a parked request, a new request. A source that cannot issue does not
block the ones after it, except that a fill waits while the probe record
still has sectors to issue, because fills and probes keep their order from
``home_``. A fill never waits for output space.

State loop
----------

B2 reads the tag and state words of the set from the macros, or from the
``b3_`` register or the ``b4_`` copy when one of them holds the same set (the
``b3_`` word is younger and wins). Every operation that reads the words
writes the state word back in B3, changed or not, so the bypass needs no
write flag. A tag word is written only when a way is allocated.

The state word holds, for way w, the state of sector s in bits
[13w+3s+2:13w+3s] and the way-valid bit in bit 13w+12. Bits [54:52] hold the
tree-PLRU (bit 52 points to the victim half, 1 for ways 2 and 3, bit 53
inside ways 0 and 1, bit 54 inside ways 2 and 3). The tag word holds the
33-bit tag of way w in bits [64w+32:64w], the rest is written 0.

A request is parked, and changes nothing, when one of these holds:

============================================= ==================================
condition                                     term
============================================= ==================================
a valid table entry or the B3 allocation      line term (and sector term, see
names the line (fill, Upgrade or eviction)    below)
an older parked request names the line        replay match
a sector miss or Upgrade finds no free        fewer than 1 free entry, or 2
table entry or merge entry                    when a way must be allocated
the line is absent and every way of the set   busy-way mask
is named by a table entry or the B3
allocation
the line is absent and fewer than 4           writeback slot count
eviction slots are unpromised
============================================= ==================================

The table match is built only from registers (the ``b1_`` line against the
entries and the ``b3_`` allocation), so it settles while the macros are read
and joins the loop only at the final park gate. The per-entry sector term
(pending sectors of the entry AND the requested sector) is kept beside the
line term, and the conflict is their AND with the sector term forced true by
one constant.

The eco revision (Gorget-L2S specification, ECO revision) removes that
constant. An entry then conflicts when its line matches and its pending
sectors include the requested sector, or, for any sector, while the entry is
a fill that waits for the eviction of its way. A sector of an eviction entry
stays pending until its WriteBack or CleanEvict has been sent. The B3
allocation conflicts on its own sector, and on the whole line while it
evicts. The B3 eviction conflicts only on the sectors that were valid in the
victim. This adds about six gates per entry at the park gate, where the loop
has its slack.

The victim is the lowest free way that is not valid, else the tree-PLRU way
among the free ways. An allocated way gets the new tag and all four sectors
I. Each valid sector of the old line is evicted: an eviction entry in the
table records the old line, way, the sectors in M or O and those in E or S.

Transactions
------------

Each table entry is one of three kinds, and names one line and one way.

========= ==================================== =================================
kind      created by                           ends
========= ==================================== =================================
fill      read or write miss (ReadShared or    when its fill reaches B2
          ReadUnique), one sector pending
upgrade   write hit in S or O                  when its grant reaches B2
eviction  allocation of a way holding valid    when its last WriteBack or
          sectors                              CleanEvict is sent on ``mreq_``
========= ==================================== =================================

A miss that evicts writes both entries in B3, and its fill entry waits for the
eviction entry to end before its own request goes on ``mreq_``. A later
request to the old line parks on the eviction entry, so it can never overtake
the WriteBack.

Requests leave through a two-entry output. The table loads it while a
registered count shows room, so ``mreq_ready`` reaches only the output.

B0 issues one eviction read per M or O sector of an eviction entry. It takes
a free slot (0 to 27) at issue and sends the sector on ``rsp_buf_``. The
WriteBack for that sector goes on ``mreq_`` once the beat is accepted. Clean
sectors get a CleanEvict at any time. The sending order across entries is
round-robin.

A slot is free again only when its ``home_slot_free`` pulse has arrived and
its WriteBack has been accepted on ``mreq_``. The top sends the pulse only
after the slot's beat has left on ``mem_wb`` and the WriteBack that names it
has left on ``mem_req`` (Gorget-L2S slice top, Writeback buffer), so the
beats of one slot and the WriteBacks that name it alternate at the slice's
ports, and the home agent can join them in order per slot.

A write miss or Upgrade sends its write data and mask on ``rsp_buf_`` to
merge entry {entry, sector} from B4, and its request goes on ``mreq_`` once
the beat is accepted. The fill or grant carries the merged sector (mask all
ones), or, for a grant without data, the write bytes and mask, which take the
partial-write path.

A fill answers its waiting request: a read returns the fill data from the
pipeline, without a data macro read, and a write is acknowledged. A read fill
installs the granted state, and a write fill or grant installs M. The merge
entry of a fill is free once the fill issues from B0.

A fill that issues while no client response credit is free installs its
sector all the same and keeps its table entry, marked for an answer. B0 later
issues an answer operation for the lowest such entry once a credit is free
and no fill waits at the head of ``home_``. The answer reads the sector from
the data macros (a write is acknowledged without a read), sends the response
and ends the entry. Until then the entry keeps its way busy and parks later
requests to its line, so the answer returns the fill's data, and the
responses of one port to one line keep their order. A port that holds
``rsp_ready`` low therefore holds up responses only, never fills or probes.

Probes
------

One probe is served at a time, from the probe record. The home queue hands a
probe to the record when the record is free; ``home_ready`` is low while a
probe waits in the home queue. B0 issues one operation per probed sector,
each only while the probe slot of that sector (28 to 31) is free, which the
``home_slot_free`` pulse reports once the slot's last beat and the answer
that names it have left the slice. A
probe operation never parks and never looks at the table: a sector with a
ReadShared or ReadUnique pending is I, an Upgrade's sector is in S or O, and
a line being evicted is absent, which gives the answers of Gorget-L2S
interface, Memory-side protocol.

The answer on ``rsp_prb_`` is sent once the last probe operation has passed
B3. Sectors that were not probed read 0 in ``rsp_prb_state``. The record is
free once the answer and every data beat are accepted.

An Upgrade is pending from its B3 allocation, before its request is sent. A
probe that invalidates the sector in that window answers the state that it
found (S or O) and leaves the sector I, and the home agent then receives the
Upgrade after the answer. The bank needs the grant with data in that case
too, because the sector it holds is I. The home agent therefore sends an
Upgrade's grant with data whenever it has invalidated the sector by a probe
while the Upgrade is outstanding at either side, in whichever order the
answer and the Upgrade arrive.

Replay
------

The replay buffer has four entries with an age order. A new request issues
from B0 only if an entry is free beyond those reserved by new requests in B1
and B2, so a parked request always has room. A parked request keeps its entry
until it completes. An entry is tried again only when its retry bit is set.
Every release of a table entry, merge entry, eviction slot or replay entry
sets the retry bit of every entry, including an entry parked in that same
cycle, so a release that meets a park is never lost. B0 replays the oldest
entry whose bit is set.

``req_ready`` is registered and falls when the two-entry request queue is
full, which happens only when B0 stops issuing new requests for lack of
replay room, output space or issue slots.

The pulses from the pins that end a resource (``home_slot_free``, buffer beat
accepted, WriteBack accepted) are registered before they reach the table,
slots and retry bits, and the release that sets the retry bits is registered
too. A release one cycle late is still safe: a request that parked in the
cycle of the release, without seeing it, holds its entry in the next cycle
and gets its retry bit from the delayed pulse.

Output queues
-------------

Each output is a register with a queue behind it, and a result goes straight
into the register when the queue is empty.

================== ======= ==================== ===================
queue              entries bits per entry       flops
================== ======= ==================== ===================
client response    4 + 1   267                  1,335
buffer data        3 + 1   303                  1,212
memory request     1 + 1   56                   112
================== ======= ==================== ===================

The buffer beat carries 9 bits that stay in the bank (kind, table index,
sector) so that its acceptance can be credited to the right entry.

B0 reserves a client response for reads, writes and answers, and for a fill
when a credit is free, and a buffer beat for writes, probe operations and
eviction reads. B3 returns a reservation
that is not used. Five client credits cover the loop from issue to the
output register, so read hits run at one a cycle while ``rsp_ready`` is high.

Timing
------

The B2 loop compares the request tag with the macro word and with the
``b3_`` and ``b4_`` copies in parallel and selects the one-bit results, so
the path from the tag macro holds the compare, the way hit, the sector
state, the park gate and the next-state multiplexer. The table match, busy
ways, free counts, merge entry and slot checks come from registers and join
at the park gate. The sector-granular ECO adds its term to the table match,
so it lands on that register-fed branch and not on the path from the macros.

First synthesis of the RTL of commit ec29a28 at ``TXN_DEPTH`` 16 (the
synthesis script under tools/, functional constraints, slow corner, wires by
fan-out before any repair) gives the figures below. They rest on the
macros' single timing view and are estimates.

=============================== ==========================================
figure                          value
=============================== ==========================================
cells                           27,863
flops                           8,893
worst slack, before repair      -106 ps (table update, fan-out 58 unbuffered)
state loop, before repair       -39 ps (``b1_line`` to ``b3_state``)
total negative slack            -4.0 ns
worst slack, layout estimate    +0.06 ps (B0 issue choice to ``b1_``)
=============================== ==========================================

Every violating path before repair runs through a net of fan-out 40 to 85
that repair buffers. The B0 issue choice (replay candidate, priority chain,
``b1_`` load) is the path to watch after placement.

Verification
------------

``tests/bank/run.sh`` builds ``tests/bank/l2s_bank_tb.sv`` with Verilator
and runs each test with seeds 1 to 3. The testbench drives ``req_`` and
``home_`` and models the merge buffer, writeback slots and a home agent with
its memory. It checks every response against a memory updated in the order
of acceptance, checks that each WriteBack has its beat and that no
ReadShared or ReadUnique names a sector that the bank has not given up, and
reads back every sector that a test wrote. The hazards of the plan are covered as follows.

==================== ====================================================
test                 case
==================== ====================================================
hit_latency          read hit from acceptance to ``rsp_valid`` (5 cycles)
throughput           256 read hits at one a cycle
same_set_misses      back-to-back misses in one set, then read back
four_sectors         four sectors of one absent line back to back
write_then_read      write miss then read of the sector from one port
five_misses_slow     five misses to one set with fills of 150 to 250
                     cycles
partial_writes       partial write hits back to back, one sector and two
full_table           48 misses with fills of 300 to 400 cycles
mreq_stall           zero ``mreq_ready`` for 400 cycles under traffic
dirty_eviction       eviction of lines with four dirty sectors
wakeup               read of a line swept across the cycles of its fill
wakeup_eviction      read of an evicted line swept across the end of its
                     eviction, fills held (fix of the lost wake-up)
replay_order         parked write and the read behind it woken by a slot
                     release that frees no merge entry
evict_then_read      read of the victim line right behind the miss that
                     evicts it, while the B3 register holds the eviction
slot_reuse           four dirty evictions with ``mreq_`` stopped and
                     slots draining in 2 cycles
invalid_victim       read of a probe-invalidated line right behind the
                     miss that takes its way
probe_races          probe against a pending ReadShared, Upgrade and
                     WriteBack, shared then invalidate, fill then probe
fills_while_held     eight read misses and twelve hits with ``rsp_ready``
                     held low, fills offered, then a probe: every fill
                     and the probe are taken within 300 cycles
random               3,000 operations on 32 lines in 4 sets, probes,
                     backpressure on every output
==================== ====================================================

The home-agent model also fails a run when a probe slot or an eviction slot
gets a second beat before it has drained or been named by its WriteBack.

All 53 runs pass. Each of these faults, put into a copy of the RTL by hand,
makes at least one test fail: no B4 bypass, no tag bypass in the compare,
no busy-way mask, no bubble behind a partial write, no tag-port bubble, no
match against the B3 allocation or its eviction, no order behind an older
parked request, a slot freed before its WriteBack is accepted, and a probe
operation that does not wait for its slot to drain.

At ``TXN_DEPTH`` 24 (``TXN_DEPTH=24 tests/bank/run.sh``) the 34 runs of seeds 1
and 2 pass. At ``TXN_DEPTH`` 8 every run passes but replay_order, which fails
its own precondition: it needs the merge entries to run out while the table
has room, and at depth 8 the table holds no more entries than the bank has
merge entries.

Two faults are not detected. Dropping the retry bit for a request parked in
the cycle of a release changes nothing, because the release reaches the
replay buffer a cycle late and finds that request already parked. Letting a
fill pass a probe whose operations wait for a slot is not reached, because
the home-agent model holds its fills while a probe is open.

Reset
-----

``core_rst_n`` clears every control flop. After its release the bank writes
state 0 to the 64 sets, one a cycle, and raises ``req_ready`` and
``home_ready`` after the last. Datapath registers are not reset.
