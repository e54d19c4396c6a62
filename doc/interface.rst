Gorget-L2S interface
====================

This page gives what you see at the ports and registers of the slice
``l2s_slice`` and of its bank partition ``l2s_bank``. It is written so that a
testbench and a home-agent model can be built from it alone. The Gorget-L2S
specification gives the pipeline, floorplan and clocking.

Conventions
-----------

Every port is sampled and driven on the rising edge of its clock. A
valid/ready channel transfers in a cycle in which both are high. Once valid is
high, the sender holds the payload and valid until the transfer. A credit
channel transfers whenever valid is high, and the sender may raise valid only
while it holds a credit. A credit input or output is a one-cycle pulse that
returns one credit.

Sector states are coded as follows.

====== =====
state  code
====== =====
I      0
S      1
E      2
O      3
M      4
====== =====

Addresses are 48-bit byte addresses. Bits [6:5] select the sector of a
128-byte line, [8:7] the bank, [14:9] the set and [47:15] form the tag. Bits
[4:0] of a request address are ignored. A line address is byte address bits
[47:7] (41 bits).

Slice ports
-----------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== =====================================================
port             dir width function
================ === ===== =====================================================
core_clk         in  1     850 MHz core clock
fabric_clk       in  1     400 MHz register clock, asynchronous to core_clk
core_rst_n       in  1     core reset, active low, asynchronous assertion
fabric_rst_n     in  1     register reset, active low, asynchronous assertion
scan_en          in  1     scan shift enable, 0 in functional mode
scan_in          in  96    scan chain inputs
scan_out         out 96    scan chain outputs
================ === ===== =====================================================

Either clock can run at or below the frequency in the table, at any ratio to
the other. Every bound on this page that is given in cycles holds at any
ratio.

Scan chain ``16B+c`` (0 to 63) is chain ``c`` of bank ``B``. Chains 64 to 94
are core_clk chains of the top and chain 95 is the fabric_clk chain. Each
chain holds at most 700 flops. Keep
``scan_en`` low in functional mode. The chains are stitched in the layout.

Upstream ports (P = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ================================================
port              dir width function
================= === ===== ================================================
upP_req_valid     in  1     request valid
upP_req_ready     out 1     request accepted in this cycle when valid is high
upP_req_addr      in  48    byte address of the sector
upP_req_opcode    in  2     0 read, 1 write, 2 and 3 are illegal
upP_req_id        in  8     request identifier, returned in the response
upP_req_data      in  256   write data, byte ``k`` in bits [8k+7:8k]
upP_req_mask      in  32    write byte enables, ignored by a read
upP_rsp_valid     out 1     response valid
upP_rsp_ready     in  1     response accepted in this cycle when valid is high
upP_rsp_opcode    out 2     0 read data, 1 write acknowledge, 2 error
upP_rsp_id        out 8     identifier of the request
upP_rsp_data      out 256   read data, 0 for an acknowledge or an error
================= === ===== ================================================

Every accepted request gets exactly one response on the same port. A read
returns the 32-byte sector. A write stores the bytes whose mask bit is set and
is acknowledged once it is visible to every later request. A request with
opcode 2 or 3 is answered with an error and changes nothing.

Memory-side port
~~~~~~~~~~~~~~~~

================== === ===== =================================================
port               dir width function
================== === ===== =================================================
mem_active         out 1     the slice is out of reset and its banks are clear
mem_req_valid      out 1     memory request
mem_req_credit     in  1     returns a mem_req credit
mem_req_opcode     out 3     0 ReadShared, 1 ReadUnique, 2 Upgrade,
                             3 WriteBack, 4 CleanEvict
mem_req_addr       out 41    line address
mem_req_sector     out 2     sector
mem_req_buf        out 7     merge entry (0 to 31) for opcodes 0 to 2,
                             writeback slot (0 to 127) for opcode 3, 0 for 4
mem_wb_valid       out 1     writeback or probe data beat
mem_wb_credit      in  1     returns a mem_wb credit
mem_wb_slot        out 7     writeback slot of the beat
mem_wb_data        out 256   sector data
mem_fill_valid     in  1     fill or grant
mem_fill_credit    out 1     returns a mem_fill credit
mem_fill_entry     in  5     merge entry named by the request
mem_fill_sector    in  2     sector
mem_fill_state     in  3     granted state (S, E or M)
mem_fill_has_data  in  1     1 when mem_fill_data carries the sector
mem_fill_data      in  256   sector data
mem_prb_valid      in  1     probe
mem_prb_credit     out 1     returns a mem_prb credit
mem_prb_inval      in  1     1 invalidate, 0 shared
mem_prb_addr       in  41    line address
mem_prb_sectors    in  4     sectors probed (at least one bit set)
mem_prb_id         in  8     probe identifier
mem_prs_valid      out 1     probe response
mem_prs_credit     in  1     returns a mem_prs credit
mem_prs_id         out 8     identifier of the probe
mem_prs_state      out 12    state before the probe, sector s in [3s+2:3s]
mem_prs_data       out 4     sectors whose data is sent on mem_wb
mem_prs_slot       out 7     first of four probe slots, sector s in slot+s
================== === ===== =================================================

Credits are counted per channel. When ``mem_active`` rises, the slice holds
the credits of the first column and the home agent holds those of the second.
Neither side pulses a credit for this initial count. While ``mem_active``
is low, neither side holds a credit, so no message crosses the memory-side
port in either direction.

=========== ===================================== ================================
channel     credits held by the slice at start    credits held by the home agent
=========== ===================================== ================================
mem_req     8
mem_wb      8
mem_prs     4
mem_fill                                          8
mem_prb                                           4
=========== ===================================== ================================

The home agent must return mem_req, mem_wb and mem_prs credits without
waiting for any message of the slice, and the slice returns mem_fill and
mem_prb credits without waiting for any message of the home agent.

AHB-Lite port
~~~~~~~~~~~~~

=============== === ===== ====================================================
port            dir width function
=============== === ===== ====================================================
ahb_hsel        in  1     slave select
ahb_haddr       in  12    byte address
ahb_htrans      in  2     transfer type, NONSEQ (2) and SEQ (3) are transfers
ahb_hwrite      in  1     1 write
ahb_hsize       in  3     transfer size, only 2 (32 bits) is supported
ahb_hwdata      in  32    write data, in the data phase
ahb_hready      in  1     the previous transfer on the bus has ended
ahb_hreadyout   out 1     this slave ends its data phase
ahb_hresp       out 1     0 OKAY, 1 ERROR
ahb_hrdata      out 32    read data
=============== === ===== ====================================================

Every transfer completes with zero wait states and OKAY. ``ahb_hreadyout``
is low while ``fabric_rst_n`` is low and until the register side has left
reset (see Resets). A transfer of another size is
treated as a 32-bit transfer to the word that contains its address.

Client requests
---------------

Requests that name different sectors never affect each other's data. A
request that hits is never held behind misses of its port or bank that wait
for the memory side, as long as fewer than four requests wait in the replay
buffer of its bank. That buffer has four entries and holds the requests that
the table below lists as waiting inside the bank (for a transaction or a
resource). A miss that has sent its request and waits for its fill holds no
entry. A port passes its requests on in order, so a hit also waits while an
earlier request of its port waits for a bank whose replay buffer is full.

Each bank returns the responses for all four ports through one channel, in
order. A port that holds ``upP_rsp_ready`` low therefore also holds back the
other ports' responses from every bank that has a response for it. A client
must take the responses of one port without waiting for a response on
another port.

The outcomes where requests meet are as follows.

============================================ ==================================
case                                         outcome
============================================ ==================================
two ports, same sector, at least one write   the order is free: the bank serves
                                             them in the order its request
                                             arbiter grants them, and each read
                                             returns the bytes of every write
                                             served before it
one port, same sector, write then read       the read returns the written bytes
one port, same line, any two requests        served and answered in the
                                             order sent
one port, different lines                    the order of responses is free;
                                             use the id
read or write to a line with a pending       the request waits inside the
transaction                                  bank and is served once the
                                             transaction has ended
full transaction table, no free merge entry  the request waits inside the
or writeback slot of its bank, all four      bank; it is not answered until it
ways of its set busy                         can be served
zero memory-side credits                     new misses wait; hits are served
illegal opcode                               error response, no other effect;
                                             its order against the port's other
                                             responses is free
============================================ ==================================

Memory-side protocol
--------------------

A miss names one sector. A read miss of a line whose tag is absent allocates
a way of the set. The victim is chosen by tree-PLRU among the ways that no
pending transaction uses. Each valid sector of the victim is evicted first:
a sector in M or O gets a WriteBack, whose data is sent on mem_wb with the
same slot, and a sector in E or S gets a CleanEvict. These requests leave
before the request of the miss.

============================== =========== ==================== ===============
event at the bank              request     fill expected        final state
============================== =========== ==================== ===============
read, sector I                 ReadShared  S or E, with data    S or E
write, sector I                ReadUnique  E or M, with data    M
write, sector S or O           Upgrade     M, with or without   M
                                           data
write, sector E or M           none                             M
read, sector S, E, O or M      none                             unchanged
============================== =========== ==================== ===============

A fill names the merge entry and sector of its request. The slice writes the
fill into the merge buffer under the complement of the stored write mask, so
the bytes of a pending write are kept, and then installs the sector. A fill
without data (allowed only for an Upgrade) installs the stored write bytes
over the sector that the bank holds. A fill whose entry has no pending
request for that sector is dropped and its credit returned, with no other
effect. The home agent sends a fill only in answer to a request of the
slice. A fill that it sent without one cannot be told apart from the grant of
a later request that reuses the same entry and sector. The home agent must send an Upgrade's grant with data whenever its
directory no longer lists the slice as holding that sector when it serves the
Upgrade. This covers an invalidating probe whose answer reached the home agent
before the Upgrade, because the slice treats the Upgrade as pending from the
cycle it decides to send it.

A probe names a line and a set of sectors. For each probed sector, the state
changes as follows, and a sector in M or O sends its data.

========== ==================== ====================
state      probe shared         probe invalidate
========== ==================== ====================
M          O, data              I, data
O          O, data              I, data
E          S                    I
S          S                    I
I          I                    I
========== ==================== ====================

The slice answers every probe with one mem_prs message. Its state field
gives, for each probed sector, the state that the probe found (I when the
line is absent), and reads 0 for sectors outside the probe's mask. The state
after the probe follows from the table. A sector that the home agent lists
as held but that the probe found in I has been evicted: its WriteBack or
CleanEvict is on its way or has already arrived, because the slice never
drops a valid sector without one of them. Each data sector goes
out on mem_wb in slot ``mem_prs_slot + s``. mem_prs and its mem_wb beats can
arrive at the home agent in either order. A probe slot carries one beat at a
time and is used again only after that beat and the answer that names it
have left. A probe meets pending transactions
of its own sector as follows.

===================================== ==========================================
pending at the slice                  probe outcome
===================================== ==========================================
ReadShared or ReadUnique, no fill yet the sector is I: the answer is I, no data
Upgrade, no grant yet                 the sector state is used as above
WriteBack not yet sent on mem_req,    the line is absent: the answer is I, no
or its data not yet on mem_wb         data; the data arrives with the WriteBack
===================================== ==========================================

Fills and probes reach each bank in the order in which the home agent sent
them, and a fill and a probe that arrive in the same cycle are taken fill
first. The home agent must therefore treat a probe as following every fill
that it sent before. A WriteBack on mem_req and its mem_wb beat can arrive in
either order, and a later request of the slice for the same line can arrive
before the beat: the home agent must join them by slot before it serves that
request. A slot carries one WriteBack and one beat at a time, and the slice
uses the slot again only after both have left, so joining them in order per
slot is exact.

The home agent orders what it receives from the slice for one sector by the
time it receives it. A WriteBack or CleanEvict that arrives after the home
agent sent a probe, and before the probe's answer, is newer than that
answer, so the answer does not bring back a state that the eviction ended. A
CleanEvict for a sector that the home agent no longer lists as held, because
an invalidating probe took it first, is dropped.

Registers
---------

The registers are on fabric_clk. The counters and error flags are kept on
core_clk and are read through a snapshot, which is refreshed continuously. A
read returns values at most 48 core_clk cycles plus 12 fabric_clk cycles old.
Unmapped addresses read 0 and ignore writes.

======= ========= ====== ============ ==========================================
offset  name      access reset        content
======= ========= ====== ============ ==========================================
0x000   ID        RO     0x4C325301   identification
0x004   CTRL      RW     0x00000001   [0] count enable, [31:1] 0
0x008   STATUS    RO     0            [0] mem_active, [1] all four
                                      upP_req_ready high, [31:2] 0
0x00C   ERROR     W1C    0            [0] illegal opcode seen on any port,
                                      [31:1] 0
0x010   REQS      RO     0            transfers on upP_req, all four ports
0x014   HITS      RO     0            client requests answered without a
                                      request on mem_req
0x018   MEMREQS   RO     0            transfers on mem_req, all opcodes
0x01C   FILLS     RO     0            transfers on mem_fill, dropped ones too
0x020   PROBES    RO     0            transfers on mem_prb
======= ========= ====== ============ ==========================================

Counters are 32 bits, wrap, and count only while CTRL[0] is set. Counting
follows a write of CTRL[0] within 48 core_clk plus 12 fabric_clk cycles. HITS
counts every read and write answered from a bank without a ReadShared,
ReadUnique or Upgrade of its own, so REQS = HITS + errors + those three
requests once the slice is idle.

ERROR[0] is set between the transfer of an illegal request and its error
response, because the request is seen when it reaches the head of its port.
A write of 1 to ERROR[0] clears it, and a read 13 core_clk plus 11
fabric_clk cycles later returns the cleared value unless the flag was set
again.

Resets
------

================ ========================== =====================================
reset            minimum length             effect
================ ========================== =====================================
core_rst_n       16 core_clk and 8          empties the banks, buffers, credit
                 fabric_clk cycles          counters, counters and error flags;
                                            CTRL and the AHB port keep working
fabric_rst_n     8 fabric_clk and 16        resets CTRL and the register side
                 core_clk cycles            of the status path; client and
                                            memory traffic goes on
================ ========================== =====================================

Every output is driven from a register, and the reset reaches the logic
through a synchronizer, so the reset takes effect at a clock edge. Within 4
core_clk cycles of the assertion of core_rst_n, every core_clk output valid,
``upP_req_ready`` and ``mem_active`` are low, and they stay low until the end
of the clearing described below. A transfer in those cycles is a complete
transfer. Requests and transactions in flight at the assertion are lost, with
no response, and the home agent drops every transfer of the slice from
before the fall of ``mem_active``. After core_rst_n rises, each bank clears its 64 sets, and then
``upP_req_ready`` and ``mem_active`` rise, within 80 core_clk cycles of the
release. When ``mem_active`` falls, the home agent must drop every
transaction with the slice and hold its credit counts at their initial
values. Macro contents are not reset, and every line reads as absent after
the clearing.

While fabric_rst_n is low, ``ahb_hreadyout`` is low, from the assertion on.
It rises within 5 fabric_clk cycles of the release, and a transfer can start
in the cycle after it has risen. The counters, ERROR and STATUS read 0 until
the first snapshot after the release reaches the register side, at most 4
core_clk plus 5 fabric_clk cycles after ``ahb_hreadyout`` rises, and from
then on show the core's values within the snapshot age. From 3 core_clk plus
5 fabric_clk cycles after the assertion of core_rst_n until ``mem_active``
has risen, the counters, ERROR and STATUS read 0.
Both resets may be asserted in any order and overlap.

Bank partition ports
--------------------

``l2s_bank`` is placed four times. Its reset ``core_rst_n`` is a synchronous,
active-low reset that the top has already synchronized. Merge entries and
writeback slots are numbered within the bank: merge entry ``e`` (0 to 7) of
bank B is slice entry ``8B+e``, and slot ``s`` (0 to 31) is slice slot
``32B+s``. Slots 28 to 31 are the bank's probe slots, slot ``28+s`` for
sector s.

=================== === ===== ==================================================
port                dir width function
=================== === ===== ==================================================
core_clk            in  1     core clock
core_rst_n          in  1     synchronous reset, active low
scan_en             in  1     scan shift enable
scan_in             in  16    scan chain inputs
scan_out            out 16    scan chain outputs
req_valid           in  1     client request
req_ready           out 1     accepted when valid is high
req_port            in  2     upstream port
req_id              in  8     identifier
req_write           in  1     1 write, 0 read
req_addr            in  43    byte address bits [47:5]
req_data            in  256   write data
req_mask            in  32    write byte enables
home_valid          in  1     fill or probe
home_ready          out 1     accepted when valid is high
home_probe          in  1     1 probe, 0 fill
home_txn            in  5     fill: transaction-table index
home_sector         in  2     fill: sector
home_state          in  3     fill: granted state
home_mask           in  32    fill: bytes to install
home_data           in  256   fill: data
home_prb_inval      in  1     probe: 1 invalidate
home_prb_addr       in  41    probe: line address
home_prb_sectors    in  4     probe: sectors
home_prb_id         in  8     probe: identifier
home_slot_free      in  1     one writeback slot of this bank is free again:
                              its beat and the message that names it have left
home_slot_index     in  5     that slot
rsp_valid           out 1     client response
rsp_ready           in  1     accepted when valid is high
rsp_port            out 2     upstream port
rsp_id              out 8     identifier
rsp_write           out 1     1 write acknowledge, 0 read data
rsp_data            out 256   read data
rsp_buf_valid       out 1     data for the merge or writeback buffer
rsp_buf_ready       in  1     accepted when valid is high
rsp_buf_wb          out 1     1 writeback buffer, 0 merge buffer
rsp_buf_index       out 5     merge: {entry, sector}; writeback: slot
rsp_buf_mask        out 32    merge: write byte enables
rsp_buf_data        out 256   sector data
rsp_prb_valid       out 1     probe response
rsp_prb_ready       in  1     accepted when valid is high
rsp_prb_id          out 8     identifier
rsp_prb_state       out 12    states before the probe
rsp_prb_data        out 4     sectors sent to the probe slots
mreq_valid          out 1     memory request
mreq_ready          in  1     accepted when valid is high
mreq_opcode         out 3     as mem_req_opcode
mreq_addr           out 41    line address
mreq_sector         out 2     sector
mreq_buf            out 5     merge entry (0 to 7) or writeback slot
mreq_txn            out 5     transaction-table index, returned as home_txn
=================== === ===== ==================================================

A fill on home\_ carries ``home_mask`` all ones, except for an Upgrade's grant
without data, which carries the stored write mask. A merge entry of the bank
is free again once its fill has entered on home\_. A writeback slot is free
again at its ``home_slot_free`` pulse. The bank sends a ReadUnique or Upgrade
on mreq\_ only after its write data has been accepted on rsp_buf\_, and a
WriteBack only after its data has been accepted there.

The bank keeps ``home_ready`` low while it clears its sets after reset, and
while it cannot take a probe because its previous probe has not finished.
Fills queued behind a probe wait until the bank has issued the operation of
every probed sector, each of which waits for its probe slot to be free. With a
fill offered in every cycle, a fill held at B0 behind a tag write or a
partial write fills the two-entry home queue, so ``home_ready`` can also be
low for up to two cycles in a row. A fill never waits for client requests or
responses.

ECO revision
------------

The slice is delivered as ``base``, which this page describes above, and as
``eco``, which differs from it only as this section states. Gorget-L2S
specification (ECO revision) gives the reasons and the bank's side.

Client requests
~~~~~~~~~~~~~~~

In ``eco`` the bank orders requests per sector instead of per line. Two rows
of the table in Client requests change.

============================================ ==================================
case                                         outcome in ``eco``
============================================ ==================================
one port, same line, different sectors       the order of responses is free;
                                             use the id
read or write to a line with a pending       the request waits inside the bank
transaction                                  only if the transaction is pending
                                             on its sector or is a miss that
                                             waits for the eviction of the
                                             line its way held, or if an older
                                             request to its line, of any
                                             sector, waits inside the bank, in
                                             which case it is served after
                                             that request. Otherwise it is
                                             served at once.
============================================ ==================================

A hit can therefore wait behind misses that wait for the memory side when an
older request to its line, of any sector, waits inside the bank. In every
other case the promise of Client requests that a hit is never held behind
misses still holds.

One port's requests to one sector are still served and answered in the order
sent. On ``mem_req`` the home agent can see requests for several sectors of
one line outstanding at once, and a ReadShared or ReadUnique for a sector of
a line before the WriteBacks of that line's other sectors. A request for a
sector still follows every WriteBack or CleanEvict of the same sector. The
``eco`` revision assumes that the home agent accepts this sector-level
ordering and applies the rules of Memory-side protocol to each sector on its
own.

Unexpected-fill flag
~~~~~~~~~~~~~~~~~~~~

``eco`` adds bit 1 to the ERROR register.

======= ========= ====== ====== ==============================================
offset  name      access reset  content
======= ========= ====== ====== ==============================================
0x00C   ERROR     W1C    0      [0] illegal opcode seen on any port,
                                [1] unexpected fill (``eco`` only), [31:2] 0
======= ========= ====== ====== ==============================================

A merge entry is allocated while one of its sectors is pending, from the
cycle before its ReadShared, ReadUnique or Upgrade is first valid on
``mem_req`` until the fill for that sector is taken. ERROR[1] is set by a
transfer on ``mem_fill`` whose ``mem_fill_entry`` names an entry that is not
allocated when the fill arrives. A fill for an allocated entry that names a
sector other than the pending one does not set it. The flag is sticky and
stays set until it is cleared or ``core_rst_n`` is asserted. Fills cross the
port only while ``mem_active`` is high, so only those fills can set it.

The flag does not change what the fill does, which is the same as in
``base``. The fill is dropped: nothing is written into the merge buffer, no
entry record changes, nothing is sent to a bank, its ``mem_fill_credit`` is
returned, and FILLS counts it.

A write with bit 1 of the data set clears the flag, and a write with bit 1
clear leaves it as it is. The two bits of ERROR are cleared independently.
The flag is kept on core_clk and is read through the status snapshot, so a
read 13 core_clk plus 11 fabric_clk cycles after the clearing write returns 0
unless an unexpected fill has set the flag again. The clear takes effect at
one core_clk edge between the write and that read. The flag records an
unexpected fill one core_clk cycle after the merge buffer takes it, and a set
wins over a clear in the same cycle, so a fill taken one cycle before that
edge or later leaves the flag set, and one taken earlier is cleared. For a
fill that arrives between the write and the read, the outcome is therefore
free.

======================= ======================================================
reset                   effect on ERROR[1]
======================= ======================================================
``core_rst_n``          clears the flag. ERROR reads 0 from 3 core_clk plus
                        5 fabric_clk cycles after the assertion, and keeps
                        reading 0 after ``mem_active`` rises until an
                        unexpected fill sets the flag again.
``fabric_rst_n`` alone  leaves the flag as it is, and drops a clearing write
                        that has not yet reached the core, which must then be
                        written again. ERROR reads 0 until the first snapshot
                        after the release has reached the register side, at
                        most 4 core_clk plus 5 fabric_clk cycles after
                        ``ahb_hreadyout`` rises, and reads the flag from then
                        on.
======================= ======================================================
