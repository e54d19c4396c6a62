Gorget-L2S specification
========================

Gorget-L2S is one slice of a GPU L2 cache on ASAP7 at 850 MHz. It holds
128 KB in four banks of 32 KB, keeps a MOESI state for every 32-byte sector,
and connects four upstream clients to one home agent on the memory side. The
client GPU carries 32 slices, which make 4 MB of L2.

The slice is built at two levels. The bank partition ``l2s_bank`` is hardened
once and placed four times (``u_bank0`` to ``u_bank3``). The top
``l2s_slice`` holds the crossbars, the fill merge buffer, the writeback
buffer, the memory-side port and the AHB-Lite registers. The design has 48
SRAM macros and about 127,000 placed cells.

This page gives the design, its floorplan and clocking, and derives the main
sizes and margins. You find every port, register and ordering rule in the
interface specification (Gorget-L2S interface), the bank's pipeline decisions
in Gorget-L2S bank pipeline, and the protocol's model checks in Gorget-L2S
protocol models.

Targets
-------

All timing targets hold at the slow corner (SS, 0.63 V, 100 C), and hold is
also checked at the fast corner.

=============================== ===============================================
item                            target
=============================== ===============================================
core_clk                        850 MHz (1.176 ns)
fabric_clk                      400 MHz (2.5 ns), asynchronous to core_clk
scan shift                      100 MHz on both clocks
uncertainty                     setup 35 ps, hold 8 ps
upstream port budget            640 ps (far side of the GPU crossbar)
memory-side port budget         470 ps (adjacent home agent)
AHB-Lite port budget            1.1 ns
core insertion delay            at most 595 ps from the top clock pin
core skew                       at most 100 ps
SLVT share                      at most 28% of cells
bank utilization                46% on the routed bank
channel between banks           at most 12 um
static IR drop                  3% per rail, both levels together
read-hit latency                at most 10 cycles, port to port
throughput                      one sector operation a cycle per bank
modes                           ``func`` and ``shift``
=============================== ===============================================

Address map and line format
---------------------------

Addresses are 48-bit byte addresses. A line is 128 bytes in four sectors of
32 bytes, and each sector has its own state. A request names one sector, and
its 256-bit data and 32-bit byte mask cover that sector.

=========== ======= ============================================
bits        width   meaning
=========== ======= ============================================
[4:0]       5       byte in the sector (ignored by a request)
[6:5]       2       sector
[8:7]       2       bank (``u_bankB`` serves B)
[14:9]      6       set (64 sets of 4 ways in each bank)
[47:15]     33      tag
[47:7]      41      line address on the memory side
=========== ======= ============================================

Memories
--------

All macros are ASAP7 fakeram views behind ``l2s_sram_*`` wrappers. Macro
contents are never reset.

================== ======================= ===== ===== ============= =========
use                macro                   bank  top   size (um)     area (um2)
================== ======================= ===== ===== ============= =========
data               ``fakeram_256x128``     8           16.72 x 84    1,404.48
tag                ``fakeram7_64x256``     1           33.25 x 46.8  1,556.10
sector state       ``fakeregfile_64x64``   1           8.36 x 28     234.08
fill merge buffer  ``fakeregfile_128x64``        4     8.36 x 33.6   280.90
writeback buffer   ``fakeregfile_128x64``        4     8.36 x 33.6   280.90
================== ======================= ===== ===== ============= =========

Way W of a bank uses data macros 2W (bits 127:0) and 2W+1 (bits 255:128),
with word address {set, sector}. The tag macro holds one word per set with
64 bits per way. The state macro holds one word per set with four 3-bit
MOESI codes and a valid bit per way and a 3-bit tree-PLRU. The merge and
writeback buffers each hold 128 sectors, with macro M holding bits
64M+63:64M. Every macro has its signal and supply pins on M4 along its left
edge and blocks M1 to M4 over its whole outline.

Bank pipeline
-------------

The bank takes one operation a cycle into B1. Fills and probes enter on
``home_`` ahead of client requests on ``req_``, so a fill or probe never
waits behind a client request.

====== ==========================================================================
stage  work
====== ==========================================================================
B0     input registers at the pin edge, replay buffer, probe record, choice of
       the next operation, output space reserved
B1     tag and state macro read of the set
B2     same-set bypass, tag compare, state decode, table match, busy ways,
       victim, next state, park decision
B3     state write, tag write on allocation, table write, data macro access
B4     way multiplexer, byte-masked merge, output register
====== ==========================================================================

Nothing after B0 is ever held. Every hold is a bubble inserted at B0, so an
operation reaches B2 exactly one cycle after its macro read, and B2 takes the
youngest state and tag word from the B3 register or the B4 copy. The state
loop (set compare, bypass multiplexer, next-state logic and table match)
stays in one cycle beside the state macro and is the bank's critical path.
Reads and full-sector writes run at one a cycle. A partial write runs at one
every two cycles because the data macros have no write mask.

A read hit passes ten register ranks, which give 10 cycles port to port
against the limit of 10. The plan counted nine. The tenth is the arrival
buffer at the spine, which the first placement of the top called for: the
banks' responses crossed from the bank pin edge into the crossbar arbiter and
its 256-bit select in one cycle and missed by 184 to 424 ps (runs
slice-place-1 to slice-place-5). No further rank can be added on this path.

== ============================================ ==========
#  rank                                         level
== ============================================ ==========
1  north-edge port register                     top
2  request crossbar register                    top
3  B0 input register                            bank
4  tag and state macros                         bank
5  B3 register                                  bank
6  data macros                                  bank
7  bank output register                         bank
8  arrival buffer at the spine                  top
9  response crossbar register                   top
10 north-edge output register                   top
== ============================================ ==========

Gorget-L2S bank pipeline gives the bubbles, the replay buffer, the output
queues and the probe record in detail.

Transactions and coherence
--------------------------

Each bank keeps ``TXN_DEPTH`` (16) transaction entries with per-sector
pending bits. A request that meets a pending transaction of its line, a full
table, a set with every way busy, or no free merge entry or writeback slot of
its own bank is parked in the replay buffer and tried again after a release.
Each bank owns 8 of the 32 merge entries and 32 of the 128 writeback slots,
of which slots 28 to 31 carry probe data. No bank can therefore take the
resources that another bank needs to drain.

=============== ============== ============================================
event           request        result
=============== ============== ============================================
read miss       ReadShared     fill with S or E
write miss      ReadUnique     the write bytes wait in the merge entry, M
write hit S, O  Upgrade        the grant returns the write as a masked fill
dirty victim    WriteBack      one per M or O sector, before the miss
clean victim    CleanEvict     one per E or S sector, before the miss
=============== ============== ============================================

Fills and probes reach each bank in the order in which the home agent sent
them. The races between a probe and a pending fill, Upgrade or WriteBack are
decided in the interface specification (Memory-side protocol), and Gorget-L2S
protocol models checks them.

Top units
---------

====================== ==========================================================
unit                   function
====================== ==========================================================
``l2s_up_port`` (x4)   north-edge request and response registers with skid
                       buffers, error response for an illegal opcode
``l2s_req_xbar``       round-robin arbiter per bank over the four ports
``l2s_rsp_xbar``       round-robin arbiter per port over the four banks, buffer
                       data steered to the merge or writeback buffer
``l2s_merge_buf``      merge-entry records, masked fill writes, ordered fill and
                       probe queues into each bank's ``home_``
``l2s_wb_buf``         writeback slots, drained to ``mem_wb_``
``l2s_mem_port``       south-edge channel registers and credit counters
``l2s_regs``           AHB-Lite registers on fabric_clk
``l2s_status_sync``    core-to-fabric status snapshot and fabric-to-core clear,
                       each a request and acknowledge handshake
====================== ==========================================================

Clocks
------

``core_clk`` enters on the west edge at the spine. The top drives a balanced
trunk along the spine to one clock pin at the middle of each bank's pin edge
and to the top's own leaf trees. SRAM clock pins are sinks and are balanced
with the flops. ``fabric_clk`` reaches only the AHB registers and the
synchronizers at the west end.

Wide pipeline registers are gated by their stage valid through
``l2s_clock_gate``, whose test enable is ``scan_en``. A clock gate carries
only datapath registers, or its enable is forced on while the domain's reset
is asserted, because a control flop behind a closed gate would miss its
synchronous reset.

The insertion limit of 595 ps is split between the levels.

===================================== ========== ===========================
part                                  limit (ps) estimate (ps)
===================================== ========== ===========================
top pin to each bank clock pin        230        225
bank clock pin to every bank sink     330        300
margin                                35         70
total                                 595        525
===================================== ========== ===========================

The top estimate follows the trunk. From the west pin it runs 248 um to the
spine's middle, 124 um to the middle of a bank column and 72 um to the bank
pin, 444 um in all. An input buffer (about 35 ps) and four BUFx24 stages of
about 110 um on M7 at double width (about 47 ps each with the wire) make
about 225 ps. The bank estimate is about 275 um from the clock pin to the far
data macros, with six buffer levels of about 40 ps, one clock gate of about
45 ps and 15 ps of wire. Both are estimates from the slow Liberty tables, and
the clock-tree runs of each level replace them. The trunk is the tightest
part, so keep its segments on M7 and its repeaters large.

As built (release-1.4, ``make clock-insertion``, flat at SS on the
signed-off data): the insertion from the top clock pin is 456.6 ps to the
latest sink, and the skew over all 53,775 sinks is 84.4 ps. The top's own
flops arrive from 372.2 to 437.2 ps (mean 403.4 ps), the earliest in port
3's request registers of the north strip, and the SRAM clock pins from 385.9
to 456.5 ps. Each bank's flops spread 30.3 ps, with means of 421.3 to
425.2 ps in banks 0, 1 and 3 and 441.5 ps in bank 2, whose table registers
are the latest sinks. The top's tree differs from the trunk planned above:
the banks are hung on the register tree after it is built, at the tree net
whose arrival best matches the registers' mean less the bank's view
latency, so that the bank sinks and the top's registers arrive together.
The ECO stage of the routed top gives each clock leaf whose registers
arrive on average more than 45 ps ahead of the top registers' mean a tree
buffer ahead of its sinks.

Skew is planned at 70 ps against the limit of 100 ps.

=========================================== =========
part                                        ps
=========================================== =========
between the four bank clock pins            15
among the sinks of one bank                 40
top's own leaves against the bank sinks     15
planned skew                                70
limit                                       100
=========================================== =========

Every sink then arrives within 35 ps of the mean arrival at the slow corner.
At the fast corner the insertion delays are about half as long, and the
spread is taken as about 18 ps either side (estimate).

Variation
~~~~~~~~~

Every cell and net is derated by 5% in both modes (0.95 early, 1.05 late).
The buffer macros' cell delays are derated by 10%, because their one timing
view is typical and stands in at every corner. The banks take the common
5%. The top reads the routed bank's own timing view at each corner, each
written in a session of its own from the bank's extracted wires, so a
bank arc carries the same variation as any other cell's. An early top
layout still used one placed view of the bank at every corner and derated
it by 10%.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Both sides register at the boundary. The bank's inputs come from the top's
crossbar and buffer registers in the spine, and its outputs go to top
registers there. The bank is constrained with an input and output delay of
500 ps (max) and 30 ps (min), relative to the mean clock arrival.

The max budget leaves 1176 - 35 - 500 = 641 ps for the bank's side of each
path. Both sides use well under their share, as the table shows (estimates
from the slow Liberty tables and the platform's wire RC of 32 ohm and
0.17 fF per um).

========================================================== ======== ========
step at the slow corner                                    into     out of
                                                           bank     bank
========================================================== ======== ========
top register clock later than the mean                     35
SDFHx1 clock to output, about 10 fF                        110
two BUFx4f repeaters                                       80       80
150 um of wire in three segments                           21       21
top register setup                                                  56
top register clock earlier than the mean                            35
**top's part, against 500 ps**                             **246**  **192**
bank register clock later than the mean                             35
bank register clock earlier than the mean                  35
bank output register clock to output                                110
pin buffer and wire inside the bank                        42       45
bank register setup                                        56
**bank's part, against 641 ps**                            **133**  **190**
========================================================== ======== ========

150 um is the worst distance from a spine register to its pin: half the
spine height plus the spread of a bus along the pin edge. The spare time on
both sides covers detours around the buffer macros and extra repeaters.

The min budget is met at the fast corner. At a bank input, the top's launch
clock leads the mean by at most about 18 ps, its clock to output is at least
35 ps, and one repeater or hold buffer adds at least 13 ps, so data changes
no earlier than 30 ps after the mean arrival. The bank's input register, whose
clock lags by at most 18 ps, needs 18 + 8 = 26 ps with its hold time of
about 0. At a bank output, a 30 ps minimum output delay asks only that the
output changes no earlier than 8 - 30 = -22 ps, which every registered output
meets. The top's own hold repair works from the bank's timing model and its
real clock to output, and adds a hold buffer where a spine register sits
right at a pin.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` each pass through one ``l2s_reset_sync``
in their own domain. It has two stages cleared asynchronously and then two
plain flops. The second plain flop (``rst_n_sync``) drives every
synchronous reset, so no asynchronous edge reaches a synchronous-reset flop.
Every output is a register on that reset, and the upstream ready registers
also see the first plain flop, so each port closes one edge before the logic
behind it enters reset and no port accepts a transfer while that logic is in
reset. An earlier version gated the outputs with the asynchronous stage,
which ran one net from the synchronizer to every port and missed the port
budgets by up to 540 ps at placement (run slice-place-5).
The bank takes its ``core_rst_n`` from the top's ``rst_n_sync``. Datapath
flops are not reset.

A reset of one domain alone clears that domain and its half of the status
path. The other domain keeps working, as the interface specification
(Resets) states. Its minimum length must cover three steps in turn.

.. list-table::
   :header-rows: 1

   * - step
     - core reset
     - fabric reset
   * - assertion passes the two plain flops to ``rst_n_sync``
     - 2 core
     - 2 fabric
   * - one edge with ``rst_n_sync`` low clears every control flop
     - 1 core
     - 1 fabric
   * - the other half of the status path sees the reset values (next edge,
       two synchronizer stages, its acknowledge registered low)
     - 4 fabric
     - 4 core
   * - **needed**
     - **3 core + 4 fabric**
     - **3 fabric + 4 core**
   * - **specified**
     - **16 core and 8 fabric**
     - **8 fabric and 16 core**

The two clocks are asynchronous, so the length is given in cycles of both,
and it covers the need at any ratio of the two periods. For the core reset,
if Tf is at most 2 Tc, then 3 Tc + 4 Tf is at most 11 Tc, below 16 Tc. If Tf
exceeds 2 Tc, then 3 Tc + 4 Tf is below 5.5 Tf, below 8 Tf. The fabric reset
follows in the same way with the clocks exchanged. At the nominal clocks the
need is 13.5 ns (core) and 12.2 ns (fabric) against 20 ns specified. The
control flops of the bank pipelines, the transaction tables, the queues and
the credit counters are all cleared by the one edge in the second step.

When both resets are asserted, in any order and with any overlap, each
domain clears its own half, and each half meets the other at its reset
values. Each reset then needs only its own minimum.

After ``core_rst_n`` is released, each bank clears its 64 sets before it
raises ``req_ready`` and ``home_ready``.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - release passes the two synchronizer stages, plus up to one cycle to
       the first edge
     - 2 to 3
   * - two plain flops
     - 2
   * - bank writes state I to sets 0 to 63
     - 64
   * - bank ready registers
     - 1
   * - top's all-banks-clear flag, ``mem_active`` and ``upP_req_ready``
     - up to 3
   * - **total**
     - **73**
   * - **specified**
     - **80**

``home_ready`` stays low while a bank clears, and the top returns no fill
or probe credit to the home agent before ``mem_active``. No probe can
therefore reach a bank whose state is not yet cleared.

Test
----

Every flop is a scan flop (SDFHx1) except the first two stages of each reset
synchronizer and the two flops of the fabric synchronizer's ready chain,
which drive ``ahb_hreadyout``. Chains stay inside one clock domain, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.
Each chain holds at most 700 flops. In the ``shift`` mode ``scan_en`` is 1
and both clocks run at 100 MHz.

=============== ================ ============= ==================== ==========
level           scan ports       chains        flops                per chain
=============== ================ ============= ==================== ==========
bank            16 in, 16 out    16            8,910                556 to 557
top, core_clk   chains 64 to 94  31            18,073               583
top, fabric_clk chain 95         1             217                  217
=============== ================ ============= ==================== ==========

The plan gave each bank 8 chains, which hold 5,600 flops at most. First
synthesis counted 8,893 bank flops, so each bank has 16 chains and the slice
96 (the interface specification numbers them). The flop counts are those of
the stitched netlists of release-1.4 (the stitching stage's chain lists,
which the scan shift check, ``make scan-bank`` and ``make scan-slice``,
reads).

Bank floorplan
--------------

The bank is a rectangle near 1.5:1, routed on M1 to M6, with all signal pins
and its clock pin on its south edge, which faces the spine. The eight data
macros stand upright in a row along the north edge as four mirrored pairs.
Each pair's pin edges face a shared channel, which holds the same half of
two ways and does their 2:1 way selection locally.

Outline
~~~~~~~

Utilization is standard cells, taps and macros over the core area, 46% on the
routed bank.

=========================================== ============================
item                                        value
=========================================== ============================
8 data macros                               8 x 1,404.48 = 11,235.84 um2
tag macro                                   1,556.10 um2
state macro                                 234.08 um2
macros                                      13,026.02 um2
standard cells on the routed bank           4,300 um2 (estimate)
taps and end caps                           250 um2 (estimate)
total                                       17,576 um2
core area at 46%                            17,576 / 0.46 = 38,209 um2
width at 1.5:1                              sqrt(38,209 x 1.5) = 239.40 um
width on the site grid                      4,433 x 0.054 = 239.382 um
height on the row grid                      591 x 0.27 = 159.570 um
core                                        239.382 x 159.570 um
utilization                                 17,576 / 38,198 = 46.0%
die (core plus 2.16 um on every side)       243.702 x 163.890 um
=========================================== ============================

The cell area is the estimate of Gorget-L2S architecture (Floorplan) and is
corrected from the first synthesis, and then from the routed bank. Each 1,000
um2 of cells adds 2,174 um2 of core, about 7 um of width and 5 um of height at
1.5:1. Note that 8,700 scan flops alone take about 3,200 um2, so the estimate
is more likely to grow than to shrink. The tap area follows from taps every 25
um in alternate rows and end caps at every row break, and the first
floorplan's tap count replaces it.

The width fits the macro comb. Keep-out around every macro is 2.16 um.

=============================================== ==========================
item                                            width (um)
=============================================== ==========================
margin at the west and east core edge           2 x 4.32 = 8.64
eight data macros                               8 x 16.72 = 133.76
three gaps between the backs of two pairs       3 x 4.32 = 12.96
four channels                                   4 x 21.006 = 84.02
**core width**                                  **239.38**
=============================================== ==========================

A channel carries 128 bits of read data and 128 of write data per macro
half, with about 12 address and control bits, down to the logic band. About
280 wires at half the M3 and M5 tracks take about 12 um, and the rest of the
21 um holds the way multiplexer and the write-data buffers.

The height fits the comb and the logic band.

=============================================== ==========================
item                                            height (um)
=============================================== ==========================
north margin                                    2.13
data macros                                     84.00
keep-out below the macros                       2.16
logic band                                      71.28
**core height**                                 **159.57**
=============================================== ==========================

Macro positions are the lower-left corners in die coordinates of the routed
bank (run bank-route-1, core 249.372 x 166.05 um inside a die of 253.692 x
170.37 um). The floorplan script places the macros by query and snaps them
to the site and row grid. MY and R0 are the DEF orientations FN and N.

.. list-table::
   :header-rows: 1

   * - macros
     - x (um)
     - y (um)
     - orientation
   * - channel 0, way 0 and 1 low (macros 0 and 2)
     - 6.48 and 46.71
     - 82.08
     - MY and R0
   * - channel 1, way 2 and 3 low (macros 4 and 6)
     - 67.716 and 107.946
     - 82.08
     - MY and R0
   * - channel 2, way 0 and 1 high (macros 1 and 3)
     - 129.006 and 169.236
     - 82.08
     - MY and R0
   * - channel 3, way 2 and 3 high (macros 5 and 7)
     - 190.296 and 230.472
     - 82.08
     - MY and R0
   * - tag
     - 78.57
     - 12.96
     - MY (pins east)
   * - state
     - 141.858
     - 12.96
     - R0 (pins west)

The low halves of the four ways sit in the west half of the row and the high
halves in the east half, so write data spans half the row per half-sector.
The tag and state macros face each other across a 30 um region for the B2
logic at the middle of the logic band. Leave whitespace there for the first
ECO. The B0 input registers and the output registers sit in the 10.8 um below
the macros, along the pin edge.

The bank has 1,389 signal, clock and scan pins. On M5 at two tracks
(0.096 um) they take 133.3 um, 53% of the core's south edge. Order them by
bus, with ``req_`` and ``home_`` in front of the B0 registers and ``rsp_``
and ``mreq_`` in front of the output registers.

Top floorplan
-------------

The four banks sit 2x2 around a horizontal spine. Bank 0 (north-west) and
bank 1 (north-east) are placed unmirrored above it, and bank 2 (south-west)
and bank 3 (south-east) are mirrored about the x axis below it, so every pin
edge faces the spine. The top routes up to M7, and upstream and memory-side
wires cross the banks on M7, which the banks leave free.

Spine height
~~~~~~~~~~~~

The spine's horizontal wires run on M4 and M6, because M2 serves its cells and
the banks block M1 to M6. The spine is sized at its central cut for about 70%
use of those tracks. Gorget-L2S architecture (Floorplan) counts the crossbar
buses alone. Placing the merge buffer at the west end and the writeback buffer
at the east end adds the buffer traffic of the far banks, which crosses the
same cut.

.. list-table::
   :header-rows: 1

   * - wires across the central cut
     - count
   * - request crossbar, four port buses of 347
     - 1,388
   * - response crossbar, four bank buses of 267
     - 1,068
   * - **crossbar**
     - **2,456**
   * - buffer data of the far banks, one arbitrated bus of 296 each way
     - 592
   * - merge buffer reads to ``home_`` of banks 1 and 3 (288 shared, 73 of
       control each)
     - 434
   * - memory requests of banks 1 and 3 to the merge-entry records (58 each)
     - 116
   * - slot releases, status, reset and scan
     - 50
   * - **total**
     - **3,648**

============================================== ========== ==========
item                                           crossbar   total
============================================== ========== ==========
M4 and M6 tracks per um (1/0.048 + 1/0.064)    36.46      36.46
height at 70% (wires / 0.7 / 36.46)            96.2 um    142.9 um
on the row grid                                357 rows   530 rows
spine height                                   96.39 um   143.10 um
tracks in that height (M4 + M6)                3,514      5,216
use                                            69.9%      69.9%
============================================== ========== ==========

The spine is 143.10 um. The architecture's figure of about 100 um holds only
for the crossbar: at 99.9 um the whole traffic would use 3,648 of 3,641 tracks
(100%). The buffers' buses must be arbitrated on their own side of the cut, so
that each direction crosses it once. The top's global route (overflow at the
spine) and the congestion estimate of the chosen pin and macro order check the
figure.

No power strap runs on M4 or M6 in the spine. The spine's cells are fed by
M1 and M2 rails, M5 straps and stacked vias up to the M8 straps, which take
only small landing pads on M4 and M6.

Die outline
~~~~~~~~~~~

=========================================== ================= ===============
item                                        x (um)            y (um)
=========================================== ================= ===============
die                                         0 to 516.348      0 to 504.36
core (2.16 um inside the die)               2.16 to 514.188   2.16 to 502.20
south strip (memory-side registers), rows                     2.16 to 7.29
bank 2 (MX) and bank 3 (MX)                 2.16 and 260.496  7.56 to 177.93
spine                                                         177.93 to 321.03
bank 0 (R0) and bank 1 (R0)                 2.16 and 260.496  321.03 to 491.40
north strip (port registers)                                  491.40 to 502.20
gap between west and east banks             255.852 to
                                            260.496 (4.644)
central cut                                 258.174
merge buffer macros (west end)              10.5, 31.1,       265.68 to 299.28
                                            60.5, 81.1
writeback buffer macros (east end)          426.904, 447.48,  265.68 to 299.28
                                            476.872, 497.496
=========================================== ================= ===============

These are the positions of the placed top (run slice-place-21), around the
bank die of 253.692 x 170.37 um. The width is 2.16 + 253.692 + 4.644 +
253.692 + 2.16 = 516.348 um, where the gap of 4.644 um keeps the east banks'
M5 pins on the track grid. The height is 2.16 + 5.4 + 170.37 + 143.1 +
170.37 + 10.8 + 2.16 = 504.36 um, the outline frozen with the RTL. The gap between the banks of a pair is
4.644 um against the limit of 12 um, and it holds no cells, only straps. The
buffer macros stand 87.75 um into the spine, on the 2.16 um grid on which
their pins meet the M4 tracks; in x each is shifted by under half an M5
track pitch so that its pin column lies between two M5 tracks. Each buffer's four macros form two mirrored
pairs with their pins facing a shared channel.

The north strip holds the four ports' registers and skid buffers, about 4,900
flops or 2,500 um2 with their multiplexers (estimate), at about 46% in
491.7 x 10.8 um. It is fenced as four regions, one per port, each over half
of a north bank (126.8 um), so that each port's registers stay under the pins
that the pin stage gives that port. Fenced as one region across the die, the
placement let ports 1 and 2 spread into their neighbours' halves and pressed
port 3 into the north-east corner, where the global route overflowed. The
south strip holds about 750 memory-side channel and credit flops with their
logic, the crossings' buffers at its edge and, after the clock tree, some 630
shift-mode hold buffers. It is 5.4 um deep, and its rows run up to one row
short of the south banks (2.16 to 7.29 um), which face it with no pins: the
row cut keeps the 2.16 um halo on the banks' other sides only, so the strip
has 19 rows, one fewer than the 7.56 um strip of slice-place-20 had below
the halo. The row next to the banks stays out, because the banks' abstract
blocks M1 and M2 up to their edge. The supply grid gives the south banks no
halo in y, so that its M5 straps reach the strip's last rails. The
crossings' buffers in the strip and the spine are held in place through the
shift mode's hold repair, whose hold buffers fill the strip; left free, 414
to 751 of them went across the south banks (slice-place-20,
slice-place-21).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - length at two tracks (0.096 um)
   * - north (``up0_`` to ``up3_``)
     - 2,464
     - 236.5 um of 491.7 um
   * - south (``mem_``)
     - 679
     - 65.2 um
   * - west (``ahb_``, ``scan_``, clocks and resets)
     - 283
     - 27.2 um on M4

The upstream wires drop over banks 0 and 1 on M7, 1,232 over each bank.
Each bank is 243.7 um wide, which gives 3,807 M7 tracks, of which the M7
straps take about 12%. The upstream wires use about 37% of the rest, and the
679 memory-side wires over banks 2 and 3 use about 10%.

Crossing slew
~~~~~~~~~~~~~

No cell may stand over a bank, so each wire that crosses one runs from a
launch buffer at the edge of its strip or of the spine to a landing buffer
at the other edge, about 180 um apart, on one M7 track. Its slew at the
landing pin, against the kit's limit of 320 ps at SS, is set by the wire:

==================================== ============================== ====================
part                                 value at SS                    source
==================================== ============================== ====================
launch buffer                        BUFx24, the library's largest  flow (repair stage)
wire, median over 3,980 crossings    2.66 kOhm, 27.6 fF             release-1.0 (sign-off SPEF)
wire, worst of the nine pins over    2.99 to 5.91 kOhm, 34.9 to     release-1.0
                                     60.5 fF
coupling share of the wire's C       52% median, up to 86%          release-1.0
landing pin                          BUFx2 or BUFx6f input, under   flow
                                     1 fF
==================================== ============================== ====================

For a uniform wire the Elmore delay at its far end is about R x C / 2, and
the landing slew came out about 2.4 times the Elmore delay, so a slew of
320 ps allows about 133 ps of Elmore delay. On the flow's extraction, which
splits the run into short pieces, the wire of ``cross_land5318`` (3.3 kOhm,
54 fF) reads 97 ps of Elmore delay and a slew under 250 ps, and the worst
crossing 292 ps. The sign-off's extraction gives the run one resistor and
puts its capacitance on its far node: there the same wire reads 144 ps and
351 ps. On that reading every landing pin over 320 ps had a product R x C
of at least 163 ps, and every pin over 300 ps one of at least 146 ps
(runs slice-route-4, slice-route-5); the wires over the limit have a neighbour on
both adjacent tracks over most of the bank, or detours at their ends.
The neighbours set the product: the north banks carry 50 to 65 crossings
in every 10 um of width against about 146 free tracks, so a free track on
each side of every crossing would take 70 to 90% of them, and the global
route then detours wires through the lower layers (slice-route-5, trial B).

Two measures take the rest of the budget from the layout (run
slice-route-6):

- Every crossing is routed ahead of the other nets, at most its pins' span
  and 5 um long, so that no other net pushes it into steps through the
  lower layers at its ends. Any resistance ahead of the M7 run drives the
  whole run's capacitance, so such steps count most at the launch end.
- The north crossings' launch and landing buffers are put back over their
  track after the repair stage's repairs, and fixed once legal. Placement
  improvement had pulled landing buffers up to 40 um towards their loads.
  The south crossings' buffers stay free: fixed at the middle of the south
  strip, where the south crossings crowd, they overflowed its global route.

Together these took the sign-off's pins over 320 ps from 9 to 1, and its
worst reading from 351.2 to 346.0 ps (``cross_land6742/A``, a south
crossing with a neighbour on both sides and 0.98 kOhm of steps in the spine
ahead of its run). The M7 width table allows no wire between 0.032 and
0.16 um, so a wider wire takes five tracks; width is not used.

A third measure takes the last pin (run slice-route-7):

- On the routed layout, the ECO stage puts each crossing's launch buffer
  that stands more than 20 um off its run under the run, with only plain
  logic free to make room, and routes the moved cells' nets again. On
  make-signoff-3's layout this moved 24 south launch buffers (20.5 to
  40.2 um off) and took the sign-off's worst landing pin to 289.9 ps at SS
  (``cross_land3704/A``), 30 ps inside the limit, with no pin over at any
  corner; ``cross_wire6712``'s judge Elmore delay fell from 144.7 to
  103.1 ps.

Power plan
----------

================ ========================================================
level            grid
================ ========================================================
bank             M1 and M2 rails on every row, M5 straps (0.12 um, each
                 rail every 5.4 um), M6 straps (0.288 um, each rail every
                 5.4 um), supply pins on all M6 straps
top              M1 and M2 rails, M5 straps (0.12 um, each rail every
                 5.4 um) and M6 straps (0.288 um, each rail every 10.8 um)
                 in the spine and strips, M5 straps at 1.08 um over the
                 eight buffer macros, M7 straps over the whole die
                 (0.544 um, a pair every 10.24 um), M8 and M9 straps
                 (2.0 um, each rail every 6 um), bumps on M9
================ ========================================================

M5 and M7 both run vertically, so the top's M6 straps join them. Without
M6, the grid could join M5 to M7 only where two straps of one net overlap,
which left the spine fed through a few via stacks and put 138 um columns of
M6 across the spine's horizontal routes (run slice-ir-1).

The drop is analysed with the specification's assumed macro power.

=========================== ========= ======= ======= ===========
macro                       mW each   bank    top     mW
=========================== ========= ======= ======= ===========
``fakeram_256x128``         3.5       8               28.0 a bank
``fakeram7_64x256``         4.0       1               4.0 a bank
``fakeregfile_64x64``       1.5       1               1.5 a bank
``fakeregfile_128x64``      2.5               8       20.0
bank cells (estimate)                                 6 a bank
top cells (estimate)                                  8
**slice**                                             **186**
=========================== ========= ======= ======= ===========

The data macro row is the densest load: 28 mW over 239.4 x 84 um is
1.39 W/mm2, or 2.21 A/mm2 at 0.63 V. The cell powers are estimates, and the
power analysis with the activity of the sustained workload replaces them.

The limit of 3% per rail is split as 0.5% inside a bank and 2.5% at the top,
which add per rail. At 0.63 V these are 3.15 mV and 15.75 mV. Sheet
resistance is taken from the platform's RC settings (M5 19.3, M6 11.9 and M7
12.5 ohm per um at minimum width, about 0.4 ohm a square). M8 and M9 have no
value there, and 0.4 ohm a square is assumed for them.

Bank share
~~~~~~~~~~

The bank is fed over its whole M6 pin area, because the top's M7 straps cross
every M6 strap about every 10 um. A strap segment fed at both ends with a
uniform load w per um drops w L^2 r / 8.

============================================ ==================================
path over the data macro row                 drop (mV)
============================================ ==================================
M6 strap, 1.32 ohm/um, 11.9 uA/um, L 10.24   11.9e-6 x 10.24^2 x 1.32 / 8 = 0.21
M5 strap, 3.86 ohm/um, 11.9 uA/um, L 5.4     11.9e-6 x 5.4^2 x 3.86 / 8 = 0.17
M5 to M6 vias and M4 macro pins (estimate)   0.3
rails to the cells of the logic band         0.1
**bank**                                     **0.8 (0.12%), against 3.15**
============================================ ==================================

Top share
~~~~~~~~~

Bumps sit on a 50 um grid for each rail, with the VDD grid offset from the
VSS grid by 25 um in x and y. The grid is assumed aligned to the slice's
lower-left corner (VSS bumps at multiples of 50 um). Each bump is modelled as
its pad footprint, 16 x 16 um on the M9 straps, which covers two straps of
its rail, and not as one point.

The estimate below was made for the first plan's M8 and M9 straps (1.6 um
every 10 um); the wider straps now in the plan give about half its sheet
resistance, so the figures are conservative.
One rail's M8 and M9 straps form a sheet of 0.4 x 10 / 1.6 = 2.5 ohm a square
in each direction. A bump cell of 2,500 um2 is taken as a disc of radius R =
28.2 um and the pad as a disc of r0 = 4 um (a 16 um strap segment counts as a
disc of a quarter of its length). A uniform load J then drops
(Rs J / 2) (R^2 ln(R / r0) - (R^2 - r0^2) / 2) = (Rs J / 2) x 1,164 um2.

.. list-table::
   :header-rows: 1

   * - bump cell
     - mA
     - A/mm2
     - mV
   * - data macro row of a bank
     - 5.5
     - 2.21
     - 3.2
   * - two buffer macros and spine cells (2 x 3.97 + 0.6)
     - 8.5
     - 3.40
     - 4.9
   * - vias from M9 to M7 and from M7 to the bank's M6 pins (estimate)
     -
     -
     - 0.5
   * - **top, worst cell**
     -
     -
     - **5.4 (0.86%)**

The worst rail then drops about 0.8 + 5.4 = 6.2 mV, 1.0% against 3%. The
model leaves out the bump's own resistance and the macros' internal grids,
and the static drop analysis of each routed level replaces these estimates.
Four buffer macros in one cell would read about 9.6 mV at the top, so the
rule below keeps margin where the load is most concentrated.

No 50 um bump cell holds more than two buffer macros.

.. list-table::
   :header-rows: 1

   * - macros (x from, um)
     - VDD cell x (um)
     - VSS cells x (um)
     - macros per cell
   * - merge 0 (10.5) and 1 (31.1)
     - 0 to 50
     - -25 to 25 and 25 to 75
     - at most 2
   * - merge 2 (60.5) and 3 (81.1)
     - 50 to 100
     - 25 to 75 and 75 to 125
     - at most 2
   * - writeback 0 (410.5) and 1 (431.1)
     - 400 to 450
     - 375 to 425 and 425 to 475
     - at most 2
   * - writeback 2 (460.5) and 3 (481.1)
     - 450 to 500
     - 425 to 475 and 475 to 525
     - at most 2

Every buffer macro lies in y 258.39 to 291.99, inside the VDD cell row 250 to
300 and across the VSS rows 225 to 275 and 275 to 325, so each VDD cell holds
two macros and each VSS cell one or two. If chip integration places the
slice on another phase of the bump grid, check the positions again.

Size
----

============================ ============ ============ =========================
level                        cells        flops        source
============================ ============ ============ =========================
bank at ``TXN_DEPTH`` 16     27,000       8,700        requirements (cells),
                                                       RTL count (flops),
                                                       estimates
top, its own logic           19,000       9,500        requirements and
                                                       architecture,
                                                       estimates
slice                        127,000      44,500       4 banks and the top
============================ ============ ============ =========================

First synthesis counts both levels and sets the planned figures. The
architecture's list of the top's register ranks, with the crossbar
multiplexers and the hold buffers at 1,152 buffer-macro inputs, may take the
top to about 30,000 cells. A rank stays only where timing or the latency count
needs it, and a level that stays off its estimate gets a corrected planned
size here, without padding or removed function. ``TXN_DEPTH`` (8 to 24) moves
the bank's size most, and after first synthesis it is set to bring the bank
nearest 27,000 cells. Throughput per cycle does not change with it.

The first synthesis (tools README, synthesis runs of 23 December) and the
first placements (runs bank-place-1 to bank-place-7, slice-place-1 to
slice-place-6) replace the planned sizes as follows.

==================================== ================ ============================
figure                               planned value    corrected value
==================================== ================ ============================
bank cells, ``TXN_DEPTH`` 8, 16, 24  27,000 at 16     22,753, 27,021, 32,254
                                                      (16 is kept)
bank flops                           8,700            8,893
bank scan chains                     8                16 of about 555 flops
bank cells with taps after placement 4,550 um2        5,620 um2
bank core at 46% routed              239.382 x        249.372 x 166.05 um
                                     159.570 um
top cells, its own logic             19,000           39,512 at first synthesis,
                                                      about 50,000 with the
                                                      arrival buffers
top flops                            9,500            12,929, then 17,940
==================================== ================ ============================

The bank's core is grown from the placed cell area with taps (5,620 um2) and
10% for the clock tree and hold repair, so (13,026 + 6,180) / 0.46 = 41,750
um2 at 1.5:1. The top is larger than planned for three reasons, none of them
padding. The home path (home registers, per-bank queues and probe slots)
takes about 2,200 flops that the plan's list of ranks leaves out. The
two-entry arrival buffers at the spine take 5,208 flops, because every ready
into a bank must come from a flop. About 3,000 inverters sit on flop-to-flop
data bits, because the kit's scan flop has only an inverted output. The top
stays under the size bar of the specification's limits (1.5 times 38,000
synthesized cells).

=================================== ======================== ===============
planned figure                      planned value            replaced by
=================================== ======================== ===============
bank cell area                      4,300 um2                first synthesis,
                                                             then the routed
                                                             bank
cells and flops per level           table above              first synthesis
bank scan chains                    8 (13 at 8,700 flops)    first synthesis
clock insertion, top and bank       225 and 300 ps           clock-tree runs
skew                                70 ps                    clock-tree runs
spine use at the central cut        69.9%                    top global route
static IR drop, bank and top        0.8 and 5.4 mV           routed grids
cell power, bank and top            6 and 8 mW               workload power
=================================== ======================== ===============

Placed cells by kind, counted by ``scripts/cell_kinds.py`` from the routed
DEF of each level of release-1.4 (the bank's layout is make-signoff-4's, the
top's make-signoff-5's). Fill and decap cells are not counted.

==================== ============== ==============
kind                 bank           top
==================== ============== ==============
synthesized cells    27,971         51,380
logic                18,998         33,273
flops                8,910          18,296
taps                 6,186          8,623
clock tree           427            760
hold                 5,156          14,195
repair               3,079          19,790
crossing             0              8,154
port buffers         1,387          3,365
**placed cells**     **44,143**     **106,456**
fill and decap       617,296        391,189
==================== ============== ==============

With four banks the slice holds 283,028 placed cells, taps included, against
the planned 127,000. Taps (33,367), hold cells (34,819) and repair and
crossing buffers (about 40,300) make most of the difference, with the top's
own logic at twice its estimate. The sign-off command's figure
``placed_cells`` of the top reads 97,833, the count above without taps.

ECO readiness
-------------

Both ECOs are applied by script to the frozen database. The clock tree,
macros, pins and power grid stay frozen, and at most 400 cells may be added
or moved in a bank and 150 at the top. The bank keeps whitespace and setup
slack beside the state loop for the sector-overlap term of the first ECO. The
top keeps whitespace beside the status path for the second ECO's flag, whose
core_clk flops join existing clock leaves and core_clk chains.

The sector-overlap term of the first ECO adds about six gates per table
entry at the park gate, which the table match reaches from registers, so it
adds about two gate levels (about 60 ps at SS) to that branch and nothing
to the path from the macros. At placement the state loop had 230 ps of slack
from the state macro and 195 ps from the tag macro to the B3 register (run
bank-place-2). The routed bank signs off with 76 ps of setup slack (run
bank-signoff-3), and its worst path runs from the tag macro through the tag
compare and the park gate into a replay-buffer clock gate. The ECO's term
joins that gate from registers, so it leaves the path from the macro as it
is while its own branch stays faster, which the ECO's run must confirm. The
slack of that register-fed branch was not measured. All these figures are
estimates, because the macros have typical-only timing views.

ECO revision
------------

The slice is delivered in two revisions. ``base`` is the signed-off design,
and everything above describes it. ``eco`` is ``base`` with two functional
changes, each kept as a patch of the frozen RTL in ``eco/`` and applied to a
copy of the sources (``make eco-source``). This section gives the first
change, which only the bank sees, and the cost of the second, a status flag
at the top. What the ports and registers show in ``eco`` is given in the
interface specification (ECO revision).

Sector-level ordering
~~~~~~~~~~~~~~~~~~~~~

In ``base`` a client request parks while any transaction of its line is
pending. In ``eco`` the table match compares sectors as well as the line, so
a request parks on a transaction only where their sectors overlap. Every
other reason to park stays as it is, and the bank's ports do not change.

The match in B2 compares the request with every valid table entry and with
the allocation in the B3 register. A request parks when one of these holds.

.. list-table::
   :header-rows: 1

   * - condition
     - ``eco``
     - ``base``
   * - an entry of the line has the requested sector pending (a
       ReadShared, ReadUnique or Upgrade of that sector, or a WriteBack or
       CleanEvict of it that has not been sent)
     - parks
     - parks
   * - an entry of the line has only other sectors pending
     - served
     - parks
   * - the line's fill waits for the eviction of the line that its way held
       before, whatever sector the request names
     - parks
     - parks
   * - the B3 register allocates the requested sector of the line
     - parks
     - parks
   * - the B3 register allocates another sector of the line, with no
       eviction
     - served
     - parks
   * - the B3 register allocates a way for the line and evicts its old
       line
     - parks
     - parks
   * - the B3 register evicts the line, and the requested sector is valid
       in the victim
     - parks
     - parks
   * - the B3 register evicts the line, and the requested sector is I in
       the victim
     - served
     - parks
   * - an older parked request names the line, whatever its sector
     - parks
     - parks

A request that is served follows the normal rules. A hit answers at once. A
miss or an Upgrade takes its own table entry and merge entry and sends its
own request on ``mreq_``, so one line can have fills or Upgrades of several
sectors pending at once. For example, a read of sector 2 of a line whose
sector 0 fill is pending hits if sector 2 is valid, and otherwise sends a
ReadShared for sector 2 right away. A read or write of sector 0 of that line
parks until the fill of sector 0 has ended.

A fill that waits for an eviction blocks the whole line because the way
still holds the old line's dirty sectors until their eviction reads have
issued. Sector s of the new line and sector s of the old line share one
data word, so a fill of another sector of the new line could overwrite an
old sector before it is read out. The wait ends, and the line is free again,
when the eviction's last WriteBack or CleanEvict has been sent, which is
after every eviction read.

A request to the line that is being evicted is absent from the set. If its
sector was I in the victim, it misses and allocates a way of its own, while
the old line's other sectors are still being written back from the old way.
If its sector was valid in the victim, it parks until the WriteBack or
CleanEvict of that sector has been sent on ``mreq_``, even while the
victim's other sectors still wait for theirs. Its own ReadShared or
ReadUnique then leaves after that eviction request.

The rules below hold in both revisions and still park requests in ``eco``.

- A miss on an absent line chooses its victim only among the ways that no
  table entry and no B3 allocation names. A way with a pending fill, Upgrade
  or eviction is therefore never a victim, and a miss that finds every way of
  its set named parks. In ``eco`` a line whose eviction is still pending can
  hold a second way (see above). Once the fills of that way have ended, a
  later miss of the set can evict it, so one line can have two evictions
  pending. They name different sectors, because no sector of the first
  eviction can be requested again before its own WriteBack or CleanEvict has
  been sent.
- A miss or Upgrade parks without a free merge entry of its bank, or without
  a free table entry (two when it allocates a way). An absent line also parks
  while fewer than four eviction slots are unpromised.
- A request parks behind an older parked request of its line, whatever the
  sectors, so that requests to one line leave the replay buffer oldest first.

Order at the ports
~~~~~~~~~~~~~~~~~~

Requests of one port to one sector are served in the order sent, and a read
returns the bytes of every write to that sector sent before it, as in
``base``. Requests of one port to different sectors of one line are no longer
served in the order sent, and their responses can return in any order. Use
the id to match them. Requests to different sectors never affect each other's
data.

On ``mem_req`` the home agent can see requests for several sectors of one
line outstanding at once, and a ReadShared or ReadUnique for a sector of an
evicted line before the WriteBacks of that line's other sectors. It can also
see two evictions of one line outstanding at once, each with its own
sectors. A request for a sector always follows the WriteBack or CleanEvict
of that same sector. The messages, their fields and the credit counts do not
change.

The ``eco`` revision assumes that the home agent accepts sector-level
ordering. It must serve a request for one sector of a line while requests,
fills, WriteBacks, CleanEvicts or probes of other sectors of that line are
outstanding, take a second eviction of a line while the first is still
outstanding with other sectors, and apply the rules of the interface
specification (Memory-side protocol) to each sector on its own. That
acceptance lies outside this repository.

Probes, fills and partial writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe never parks and never looks at the table, in either revision. Each
probed sector is answered from its own state in the set. A sector with a
pending ReadShared or ReadUnique is I, a sector with a pending Upgrade answers
its own state, which is S or O unless an invalidating probe has already made
it I, and every sector of an absent line is I. The other sectors of the line
answer their own state, whether or not they are pending. A line whose eviction
is still pending can already hold a new way with other sectors (see above). A
probe then finds that way, and answers I for the sectors whose WriteBack or
CleanEvict has not yet reached the home agent, as it would for an absent line.

Fills and probes keep the order in which the home agent sent them. A fill
changes only the state and data of its own sector. A probe and a fill of
different sectors of one line therefore do not affect each other, in either
order.

A partial write follows the same match as a full write. To a pending sector
it parks. To another sector of the line it is served: a hit in E or M merges
its bytes into the sector, a hit in S or O sends its own Upgrade, and a miss
sends its own ReadUnique with its bytes in its own merge entry. The bubble
that B0 inserts behind a partial write is unchanged, and a fill writes only
the data word of its own sector, so a fill of another sector never meets the
merge on the data macros.

Wake-up from the replay buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A parked request is tried again after every release of a table entry, merge
entry, eviction slot or replay entry, as in ``base``. In ``eco`` the end of a
transaction of another sector of the line also wakes it. It then parks again
and keeps its place and age in the replay buffer. Every condition that parks
a request on the table ends with a release.

================================================ ===========================
the request parked on                             released by
================================================ ===========================
the fill or Upgrade of its sector                 the fill or grant in B2
the eviction of its sector                        the eviction's last request
                                                  sent on ``mreq_``
the fill of its line that waits for an eviction   the eviction's last request
                                                  sent on ``mreq_``
================================================ ===========================

An eviction clears the pending bit of each sector as its request leaves, but
it releases only with its last request. A request parked on one sector of an
evicted line is therefore sure of a retry only at the eviction's last request,
which never comes late because the eviction's requests need no answer from the
home agent. Any earlier release, such as a freed merge entry or the fill of
another request, can wake it, and it is served as soon as the WriteBack or
CleanEvict of its own sector has been sent. No wake-up is lost. The release
that ends the last blocking entry sets the retry bit of every parked request,
also of one that parks in the same cycle.

Unexpected-fill flag
~~~~~~~~~~~~~~~~~~~~

The second change sets ERROR[1] when a fill names a merge entry that has no
pending sector (interface specification, ECO revision). Each merge entry's
record already compares the fill's entry number with its own to clear its
pending bit, so the flag costs, per record, an AND of that comparison with
the four pending bits' NOR, an OR over the 32 records, an event flop beside
the records, the sticky flop with its clear, a second clear bit on the
fabric side and one more bit through the status path. The new logic sits
beside the old, so that every register of ``base`` keeps its name and its
meaning. The flag's snapshot bit is added at the top of the status word (bit
163), above the two STATUS bits.

The event flop is there for timing. Without it the select ran from the
memory-side port's fill entry, launched in the south strip, through the
merge records in the spine to the flag beside the counters, and missed setup
at SS by 140 ps or more in every placement tried (run eco-slice-1). With it
the flag sets one core_clk cycle later than the fill, which the register's
definition allows (interface specification, ECO revision).

The requirements plan two flops. The flag adds three on core_clk, and three
more on fabric_clk, because the flag must be read through the synchronized
snapshot and cleared on its own, and its event is registered. A flag that
shared the clear of ERROR[0] or skipped the snapshot would not meet the
register's definition.

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - use
   * - ``u_merge_buf.fill_unexpected_q``
     - core_clk
     - the event: a valid fill named an entry with no pending sector, a
       cycle ago
   * - ``u_counters.unexpected_fill``
     - core_clk
     - the flag, set by the event
   * - ``u_status_sync.holding[163]``
     - core_clk
     - its bit of the snapshot
   * - ``u_status_sync.copy[163]``
     - fabric_clk
     - its bit of the snapshot copy
   * - ``u_regs.clear_unexpected_fill_pending``
     - fabric_clk
     - clearing writes collected between handshakes
   * - ``u_status_sync.clear_mask_fill``
     - fabric_clk
     - the clear carried to the core by the handshake

The three core_clk flops join existing core_clk leaves and chains, and the
three fabric_clk flops join the fabric_clk leaf and the fabric chain (217
flops before the ECO). ``clear_mask_fill`` and ``holding[163]`` fall under
the existing constraints and crossing rules of the status path, which name
``u_status_sync.clear_mask*`` and ``u_status_sync.holding*``.

Two-sector models
~~~~~~~~~~~~~~~~~

The models of Gorget-L2S protocol models hold one sector of a line, so they
cannot show races between sectors. Two more models hold two sectors of one
line, the smallest size at which sector-level requests collide. ``make
model`` runs them with the others.

``model/murphi/l2s_message_2sector.m`` is the message model with two sectors
and two merge entries, so both sectors of the line can be pending at once,
each with its own request, fill, probe transaction at the home agent and probe
answer. The line is evicted only while no sector is pending, which is the
victim rule above for a line held in one way. It checks single writer, data
and deadlock as the message model does. To finish in 5 minutes every write
covers the whole sector, so a grant without data over a lost copy is caught by
the check on the grant and not by a wrong byte, the request queue holds 3
messages and no stray fill is sent. Letting it evict a line with a pending
sector makes it fail (an Upgrade's grant without data for a sector that is
gone).

``model/murphi/l2s_pipeline_2sector.m`` holds the bank pipeline cycle by
cycle with one set of one way, two sectors per line and the eco revision's
table match, with the table, replay buffer, bypasses and bubbles.

============================ =============================================
table                        size in the model
============================ =============================================
transaction table            3 entries (two fills and an eviction)
replay buffer                2 entries
merge entries                2
writeback slots              2
response space               3
memory request queue         3
``home_`` queue              2
client requests              3 in a run, to one line
probes                       1 in a run, of one sector of that line
============================ =============================================

The way starts holding a second line, each of whose sectors is I, clean or
dirty, so that the port's first miss evicts it. The table sends its requests
in entry order, one a cycle, and a fill entry's request waits for the
eviction that its allocation started. In any cycle the buffer output can
stall, which holds the eviction reads back. The model checks that every read
returns the value of the port's last write to its sector before it, that
every WriteBack carries the last written data of its sector, that no two
entries are pending on one sector, that a fill or Upgrade names the way that
holds its line, and that once the port and the home agent stop sending work
the bank empties within 40 cycles. The drain runs inside one rule, so that
its cycles add no states.

The fill's wait term came from this model. With a sector match alone, which
clearing the base RTL's line-conflict constant would give, the model fails
in two ways, and each is a directed case of the bench.

- The read of sector 0 of a new line evicts a line with dirty sectors, and a
  read of sector 1 of the new line follows in the next cycle, while the
  allocation is still in the B3 register. Its fill arrives ahead of the
  eviction read, because B0 takes fills and probes first, and the WriteBack
  of the old sector 1 carries the new line's data.
- The same with the read of sector 1 some cycles later, against the table
  entry, while a stalled buffer output holds the eviction read back.

With the wait term, and with the base revision's line match, the model
passes.

Both figures come from one ``make model`` run on the current sources.

============================ ============ ============ =====================
model                        states       rules fired  run time (4 threads)
============================ ============ ============ =====================
l2s_message_2sector          5,560,724    23,964,720   191 s
l2s_pipeline_2sector         6,933,495    21,771,143   223 s
============================ ============ ============ =====================

The two models leave out the following.

- A second way and a third line in the pipeline model. The port's line can
  never be a victim, so a request to a line that is being evicted always
  parks on the busy way there, and the case of its sector being I in the
  victim is not reached. The reference model's self-test covers it.
- Requests to the second line in the pipeline model. It is only evicted.
- Partial writes, stray fills, and probes of more than one sector or of the
  second line.
- Back pressure of the top beyond the stall of the buffer output, and a port
  that does not take its responses at once.
- Reset during traffic, and ports other than the first.
- More than three client requests in a run of the pipeline model. With four
  it did not finish in 5 minutes.
