Gorget-L2S slice top
====================

The top ``l2s_slice`` holds everything of the slice except the four bank
partitions: the upstream ports and crossbars, the fill merge buffer, the
writeback buffer, the memory-side port, the event counters and the AHB-Lite
registers. Its ports are those of Gorget-L2S interface, and its units are
those of Gorget-L2S architecture, Top units. This page gives the decisions
that those two documents leave to the top, so that you can read the RTL
against them.

Units
-----

==================== ========= ==================================================
module               instances function
==================== ========= ==================================================
``l2s_up_port``      4         input register at the pins with a skid register
                               behind it, error answers for opcodes 2 and 3,
                               output register with a skid register
``l2s_req_xbar``     4         round-robin over the four port heads that name the
                               bank, register that drives the bank's ``req_``
``l2s_skid_buffer``  16        two-entry arrival buffer of a bank's ``rsp_``,
                               ``rsp_buf_``, ``rsp_prb_`` or ``mreq_`` at the spine
``l2s_rsp_xbar``     1         round-robin per port over the four banks and the
                               port's error answer, a register per port, and the
                               write registers of the merge and writeback buffers
``l2s_merge_buf``    1         merge entry records, four 128x64 macros, fill and
                               probe intake, home queues, home registers
``l2s_home_queue``   4         ordered queue of fills and probes of one bank
``l2s_wb_buf``       1         128 slots in four 128x64 macros, drain to
                               ``mem_wb_``, slot release to the banks
``l2s_mem_port``     1         south-edge channel registers, credit counters,
                               ``mem_req_`` and ``mem_prs_`` arbitration,
                               ``mem_active``
``l2s_counters``     1         event counters and the ERROR flag (core_clk)
``l2s_status_sync``  1         snapshot from core_clk to fabric_clk, count enable
                               and ERROR clear back to core_clk
``l2s_regs``         1         AHB-Lite slave on fabric_clk
``l2s_rr_arbiter``   14        round-robin arbiter
==================== ========= ==================================================

Every port input and output is a flop at the pin with no logic in between,
except ``upP_rsp_ready``, which reaches the output register's clock gate and
valid flops through one or two gates, the AHB address-phase inputs, which
are decoded into the read register, and ``ahb_hreadyout``, which is driven by
the second of the two flops in the fabric reset synchronizer's ready chain
(see Resets). The top drives every bank input from a flop (or a constant, for the
bank bits of ``req_addr``), and every bank output that it uses lands in a
flop beside the bank's pins before any wide logic. Only ``req_ready`` and
``home_ready`` reach logic first, because the top sends on those channels
and must drop its valid after a transfer. ``req_ready`` drives the request
crossbar's load and grant, and ``home_ready`` only the home register's valid
flop and the credit returns.

Request path
------------

The request pins go straight into the port's input register, which loads at
every edge while ``upP_req_ready`` is high, and the valid pin into a flop
beside it. When the crossbar does not take the input register's request, it
moves to a skid register behind it, and the skid register is the head while
it is full. ``upP_req_ready`` is a flop computed from these registers alone:
it is high only if the input register will be free at the next edge,
counting a transfer at every edge where ready is high. A port therefore
takes one request a cycle while the crossbar takes its head, and ready falls
one cycle after the skid register fills. The head goes to the crossbar of
the bank named by address bits [8:7]. Each bank's crossbar
grants one of the four heads round-robin and loads its register when the
register is empty or the bank takes its request in the same cycle. The
register drives the bank's ``req_`` directly.

A head with opcode 2 or 3 never reaches a crossbar. It moves to the port's
error register, which asks the port's response crossbar for a slot like a
fifth bank. The answer has opcode 2 and zero data, and the event sets the
ERROR flag.

Response path
-------------

Each bank's ``rsp_``, ``rsp_buf_``, ``rsp_prb_`` and ``mreq_`` land in a
two-entry arrival buffer beside the bank's pins. Its ready into the bank is a
flop that is high while at most one entry will be full after the edge, so a
bank still sends one beat a cycle on each channel. The arbiters and
multiplexers of the crossbar and the memory-side port work from the arrival
buffers' heads. The response crossbar of port P grants, round-robin, one of
the arrival heads whose ``rsp_port`` is P, or the port's error register,
whenever its register is empty or the port takes the register's content. A write acknowledge and an
error carry zero data. The port's output register is reloaded when it is
empty or its content leaves in the cycle. When it cannot take the crossbar's
beat, the beat goes to a skid register, and the crossbar's ready is the skid
register's empty flag, so no ready depends on ``upP_rsp_ready`` beyond the
output register itself.

Read-hit latency
~~~~~~~~~~~~~~~~

===== =============================================== ===================
cycle where the request or response is                  unit
===== =============================================== ===================
0     valid at ``upP_req_``
1     port input register                             ``l2s_up_port``
2     request crossbar register, valid on ``req_``    ``l2s_req_xbar``
3-6   bank ranks B0, macros, B3, data macros          ``l2s_bank``
7     bank output register, valid on ``rsp_``         ``l2s_bank``
8     arrival buffer at the spine                     ``l2s_skid_buffer``
9     response crossbar register                      ``l2s_rsp_xbar``
10    port output register, valid at ``upP_rsp_``     ``l2s_up_port``
===== =============================================== ===================

The arrival buffer is the one rank that Gorget-L2S architecture, Read-hit
latency allows beyond its nine, so a read hit takes 10 cycles, the limit.
The development bench measures 10 cycles on every port (run
``tests/top/run.sh``). With one stream of read hits per port, each to its own
bank, it measures 4.00 sectors a cycle.

Merge buffer
------------

The top keeps one record per merge entry (32): the transaction index, a
pending bit per sector and the 32-bit byte mask of the stored write. The bank
of an entry is its number divided by 8, so it is not stored.

==================================== ======================================
event                                record change
==================================== ======================================
``mreq_`` ReadShared accepted        index, pending bit set, mask cleared
``mreq_`` ReadUnique or Upgrade      index, pending bit set
accepted
merge write (``rsp_buf_`` with       write mask stored, data written under
``wb`` 0) is written                 that mask at word {entry, sector}
fill taken                           pending bit cleared
==================================== ======================================

A fill is checked in the cycle after it arrives. If its entry has no pending
bit for its sector, it is dropped and its credit is given back. Otherwise it
is written under the complement of the stored mask (a fill without data
writes nothing) and queued for its bank. The buffer has one write port. A
fill with data takes it, and a merge write waits in its register, so fills
never wait. While a merge write waits, the memory-side port gives back no
fill credits, so the home agent runs out of them within eight fills and the
merge write takes the first cycle without a fill. While a bank's
``rsp_buf_`` arrival buffer holds anything, or its merge write waits in the
register, that bank's ``mreq_`` is held, so a ReadUnique or Upgrade never
leaves before its mask and data are in the buffer. The memory-side port also
holds each request of a bank until the answers of the probes that the bank
had taken on its ``home_`` port when it offered the request on ``mreq_``
have left on ``mem_prs``, so the home agent never receives a ReadShared,
ReadUnique or Upgrade, caused by the state that a probe left, before that
probe's answer. A probe taken after the request was offered never holds it,
so a request waits for at most the probes then open, however many the home
agent sends later. A count per bank gives the probes taken and not yet
answered (at most six: two in the bank's two-entry ``home_`` queue, one in
its probe record, two answers in the arrival buffer and one leaving). When
the bank offers a request, the count at that cycle goes with the request
into the ``mreq_`` arrival buffer, one count per entry, and each answer of
the bank that leaves lowers every count above zero. The bank serves its
probes one at a time and answers them in the order it took them, so the
answers that leave first are those that the request waits for. The request
at the head of the buffer goes when its count is zero. The hold cannot stall
the probe it waits for, because a probe operation needs only its probe slot
and a buffer credit, and neither waits for a memory request.

Each bank has an ordered queue of 12 entries (8 fill and 4 probe credits) of
fills and probes, so a probe can never overtake an older fill of its bank. A
fill and a probe that arrive in the same cycle are queued fill first. A probe
is held in one of four probe slots, which are freed when it moves to its home
register. The queue head moves to the bank's home register when the register
is empty. A probe moves at once. A fill reads its
word from the buffer (one read a cycle, round-robin over the banks) and
reaches the home register in the next cycle, so each bank takes at most one
fill every two cycles. The register holds the read data, the transaction
index and ``home_mask``, which is all ones for a fill with data and the
stored write mask for an Upgrade grant without data. A probe's fields
(``home_prb_*``, 54 bits) are held in the low bits of the same data register,
because the bank reads ``home_data`` only for a fill and ``home_prb_*`` only
for a probe. A fill or probe credit
is given back when the message is taken on ``home_``. Credits return as one
pulse a cycle, from a counter, because several banks can take one in the
same cycle.

Writeback buffer
----------------

Bank B's slot s is slice slot 32B+s, and slots 28 to 31 of each bank are its
probe slots. A written slot is marked full. Whenever a ``mem_wb`` credit is
held, the buffer reads one full slot a cycle, taking the banks round-robin
and, within a bank, the next full slot from a pointer that moves past each
slot read, so every slot drains within 32 reads of its bank. The read data
goes to the ``mem_wb_`` register in the next cycle. The write register of the
buffer takes one beat a cycle, round-robin over the arrival heads, and writes
it in the next cycle.

A slot goes back to its bank (a ``home_slot_free`` pulse) only once its beat
has been read and the message that names it has left: the WriteBack on
``mem_req`` for slots 0 to 27, or the probe answer with that sector's data
bit on ``mem_prs`` for a probe slot. The bank takes a freed slot again at
once, so a slot freed at the read alone could carry a second beat while the
first beat's WriteBack or answer still waits in the top, and the home agent
could not join beats and messages by slot. The buffer keeps a drained and a
sent flag per slot and frees one slot of each bank a cycle, so slots that
become free together go back over the next cycles.

Memory-side port
----------------

=========== ============ ==================================================
channel     credit count register and arbitration
=========== ============ ==================================================
mem_req     8            round-robin over the ``mreq_`` arrival heads, less
                         the held banks (see Merge buffer); entry 8B+e
                         for opcodes 0 to 2, slot 32B+s for opcode 3, 0 for
                         opcode 4
mem_wb      8            writeback buffer read, one beat a cycle
mem_prs     4            round-robin over the ``rsp_prb_`` arrival heads; slot
                         32B+28
mem_fill    8 at the     input register, credit pulse from a counter
            home agent
mem_prb     4 at the     input register, credit pulse from a counter
            home agent
=========== ============ ==================================================

Each bank has a sticky flag that is set when its ``home_ready`` first rises,
which is when its clearing ends. ``mem_active`` rises one cycle after the
last flag, together with every ``upP_req_ready``. While ``mem_active`` is
low, the credit counters hold their initial counts, no credit is given back
and fill and probe inputs are ignored. The development bench sees
``mem_active`` 70 core_clk cycles after the release of core_rst_n.

Registers and status path
-------------------------

The counters and the ERROR flag are kept on core_clk in ``l2s_counters``.
Every event is registered once before it is counted. REQS counts the
requests that the ports accept. HITS cannot see which bank response belongs
to a miss, so the top counts misses (ReadShared, ReadUnique and Upgrade
accepted from the banks) that are not yet matched. A bank response consumes
one of them if there is one and counts as a hit otherwise. Once the slice is
idle, HITS therefore equals REQS minus errors minus those misses.

The status path is a four-phase handshake. The fabric side raises a request
together with a mask of the ERROR bits that were written with 1 since the
previous request. The core side, on the synchronized request, clears those
flags, captures the counters, flags and STATUS into a holding register in
the next cycle and raises its acknowledge. The fabric side, on the
synchronized acknowledge, copies the holding register and drops its
request, and starts again once the acknowledge has fallen. ``ahb_hrdata`` is
a register, loaded from the addressed value at the end of the address phase.
A read that directly follows a CTRL write gets the written value. The holding
register changes only while the request is high and the acknowledge low, so
the fabric side never copies it while it changes. STATUS[1] is high when all
four ``upP_req_ready`` are high.

With c = 1.176 ns and f = 2.5 ns, the worst cases are as follows.

============================================= =============================
path                                          worst case
============================================= =============================
one crossing, synchronizer and decision       3 cycles of the receiving
                                              clock
round of the handshake                        7c + 6f
age of a value read (counted events, round,   9c + 11f, limit 48c + 12f
copy, read register)
ERROR write to the cleared value being read   12c + 10f, limit 13c + 11f
============================================= =============================

To add a second error flag (Gorget-L2S requirements, ECOs), you set the
local parameter ``ERROR_FLAGS`` of ``l2s_slice`` to 2 and drive the new event into
``error_event[1]``. The flag, its clear and its place in the snapshot and in
ERROR then follow from the width.

Resets
------

core_rst_n and fabric_rst_n each pass through ``l2s_reset_sync`` in their
own domain. Every reset of a domain's logic comes from its ``rst_n_sync``,
which falls at the second clock edge after the assertion and rises at the
fourth edge after the release. The banks get the core ``rst_n_sync`` as
their ``core_rst_n``. Every core_clk output valid, ``upP_req_ready``,
``mem_active`` and the two credit outputs are registers on that reset, so
they are low from the third core edge after the assertion, within the four
cycles that the interface allows. A transfer at the first three edges is
complete at the pins and then lost with the rest of the slice's state, as
the interface states.

``ahb_hreadyout`` is driven by a ready chain of two flops in the fabric
synchronizer (``g_ready.ready_stage``), which follows its second stage. Both
flops are cleared asynchronously by fabric_rst_n, and the second rises at the
fourth fabric edge after the release, together with the fabric
``rst_n_sync``. They are the only flops beyond the first two stages of each
synchronizer with an asynchronous clear, and no transfer can start while the
register flops are still in reset.

Minimum lengths
~~~~~~~~~~~~~~~

The interface gives 16 core_clk and 8 fabric_clk cycles for core_rst_n, and
8 fabric_clk and 16 core_clk cycles for fabric_rst_n. The table gives what
each step needs, with c = 1.176 ns and f = 2.5 ns. Any pulse covers every
step, so the interface's figures leave a wide margin for a reset source
whose pulse is filtered or stretched.

============ ================================================ ===============
reset        step                                             length needed
============ ================================================ ===============
either       every flop of the domain takes the synchronous   any pulse
             reset, because the first two synchronizer
             stages clear at once and ``rst_n_sync`` is then
             low at edges 2 to 4 after the release
core_rst_n   the acknowledge falls at core edge 3 and the     over 3f - 5c
             fabric side has seen it within 3f, before the    (1.6 ns)
             core side can capture again at core edge 8
             after the release
core_rst_n   the fabric side sees ``mem_active`` low, which   any pulse
             it is from core edge 3 after the assertion
             until the banks have cleared, at least 64 core
             cycles after the release
fabric_rst_n the request falls at fabric edge 3 and the core  over 4c - 2f
             side drops its acknowledge within 4c, before     (none)
             the fabric side samples it again at fabric edge
             5 after the release
============ ================================================ ===============

A core reset clears the counters, the ERROR flag and the core half of the
status path. The fabric side follows ``mem_active`` through a two-flop
synchronizer and clears its snapshot copy while the synchronized copy is
low. ``mem_active`` falls within 3c of the assertion, the copy is clear 3f
later and the read register 1f after that, so every counter, ERROR and
STATUS reads 0 from 3c + 4f after the assertion (the interface gives
3c + 5f) until ``mem_active`` has risen, and the first round after that
brings the new values. A fabric reset clears CTRL, the collected clears and
the snapshot copy, which reads 0 until the first round after the release
lands. The core keeps serving traffic and counting.

Test and clocking
-----------------

Every clock gate's test enable is ``scan_en``. Bank B's chains use
``scan_in`` and ``scan_out`` bits 16B+15 to 16B, and the top ties ``scan_out``
bits 64 to 95 to 0 in the RTL, because its chains are stitched in the layout.
Wide registers (port queue entries, output and skid registers, crossbar and
buffer registers, records, home registers, channel registers, the holding
register, arrival buffer entries) are clock-gated with their load
condition. Datapath flops have no reset, and control flops take the
synchronous reset. The only flops with an asynchronous clear are the first
two stages of each reset synchronizer and the two flops of the fabric
synchronizer's ready chain, which drive ``ahb_hreadyout``.

Size
----

``tests/top/count_flops.sh`` counts the top's flops with Yosys, with the
banks and buffer macros left out. The plan expects about 9,500 flops for the
port, crossbar and channel registers and the merge records. The arrival
buffers, which the placed timing needs, add 5,208, and the home path, which
the plan does not list, about 2,000. Gorget-L2S architecture, Size expects
30,000 cells at most, so the top is over its planned size.

=================== ========= ====== ==========================================
unit                instances flops  largest part
=================== ========= ====== ==========================================
``l2s_up_port``     4         4,920  input and skid registers 2 x 341, output
                                     and skid registers 2 x 267
arrival buffers     16        5,208  ``rsp_`` 2 x 267 and ``rsp_buf_`` 2 x 294
                                     per bank
``l2s_req_xbar``    4         1,380  request register 345
``l2s_rsp_xbar``    1         1,656  port registers 4 x 267, merge write 296,
                                     writeback write 264
``l2s_mem_port``    1         784    fill input 268, ``mem_wb`` beat 264
``l2s_merge_buf``   1         3,309  records 1,312, home registers 4 x 300,
                                     home queues 480, probe slots 220
``l2s_wb_buf``      1         464    slot full, drained and sent flags
                                     3 x 128
``l2s_counters``    1         181    counters 160
``l2s_status_sync`` 1         338    holding register and copy, 2 x 163
other               3         56     AHB read register 32
total                         18,296
=================== ========= ====== ==========================================

Synthesis of this RTL gives 51,380 cells and 18,296 flops for the top,
against 39,380 cells and 12,933 flops before the arrival buffers and the
port input registers. The cells beyond the flops are mostly the crossbar multiplexers
and an inverter on each flop-to-flop data bit, because the scan flop has an
inverted output.

Rates and limits
----------------

A fill with data takes the buffer's write port in its cycle. A merge write
waits only while fills with data arrive in consecutive cycles, and at most
for the eight fills that the home agent can send without a new credit. The writeback buffer drains one beat a
cycle while ``mem_wb`` credits last. Fills and probes reach each bank at most every
second cycle, and the four banks together take one fill a cycle.
