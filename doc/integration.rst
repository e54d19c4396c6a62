Gorget-L2S integration
======================

Gorget-L2S is one slice of a GPU L2 cache on ASAP7 at 850 MHz. It holds
128 KB in four bank partitions ``l2s_bank`` around the top ``l2s_slice``,
which connects four upstream clients to one home agent. The client GPU
carries 32 slices. You place each slice as one hard block, fed from bumps on
M9, and connect it on three edges.

Two revisions are delivered. ``base`` is the design at netlist freeze, and
``eco`` carries the two functional ECOs (see ECO revision below). Both have
the same outline, pins, clock tree and power grid.

Each figure on this page names the run that measured it, and each run has
its record in ``runs/``. A figure that rests on the typical-only memory
models is marked as an estimate.

Outline and layers
------------------

================================ ============================================
item                             value
================================ ============================================
slice die                        516.348 x 504.36 um, origin at its
                                 lower-left corner
core                             2.16 um inside the die on every side
bank die                         253.692 x 170.37 um, four instances
banks 0 and 1 (R0)               lower-left corners (2.16, 321.03) and
                                 (260.496, 321.03)
banks 2 and 3 (MX)               lower-left corners (2.16, 7.56) and
                                 (260.496, 7.56)
spine                            y 177.93 to 321.03
signal routing                   M1 to M7 (banks M1 to M6, M7 over the
                                 banks for the top's wires)
supply mesh                      M7 straps, M8 and M9 straps over the whole
                                 die, bumps on M9
memories                         48 ASAP7 fakeram views (40 in the banks,
                                 8 at the top)
================================ ============================================

The positions are those of the routed top of release-1.4 (Gorget-L2S
specification, Die outline), whose top is make-signoff-5's layout and whose
bank is make-signoff-4's. The outline was
frozen at RTL freeze, and both revisions keep it. M8 and M9 carry the slice's
supply mesh of 2.0 um straps, each rail every 6 um, across the whole die, so
plan no wiring of your own across the slice on those layers.

Pins
----

Every signal pin of the slice lies on its north, south or west edge. The
east edge has no pins. The counts follow from the port tables of Gorget-L2S
interface.

========= =========================================== ======= ======
edge      ports                                       pins    layer
========= =========================================== ======= ======
north     ``up0_`` to ``up3_``                        2,464   M5
south     ``mem_``                                    679     M5
west      ``ahb_``, ``scan_``, clocks and resets      283     M4
========= =========================================== ======= ======

On the north edge, ports 0 and 1 stand above bank 0 in the west half and
ports 2 and 3 above bank 1 in the east half, each port's request and
response pins overlapping. The memory-side pins take the
middle of the south edge, below the inner halves of banks 2 and 3. The west
pins sit together at the height of the spine, with the clocks and resets
between the AHB-Lite and scan pins. The exact positions are those of the
delivered GDS, where each pin is a shape on its metal at datatype 251 with
its name as a label at datatype 2.

================ ====== ===== ============ =========== ==========================
port group       edge   pins  clock        budget      notes
================ ====== ===== ============ =========== ==========================
``upP_req_``     north  348   core_clk     640 ps      valid/ready, 347 in and
                                                       ``upP_req_ready`` out
``upP_rsp_``     north  268   core_clk     640 ps      valid/ready, 267 out and
                                                       ``upP_rsp_ready`` in
``mem_req_``     south  55    core_clk     470 ps      credit channel out
``mem_wb_``      south  265   core_clk     470 ps      credit channel out
``mem_fill_``    south  269   core_clk     470 ps      credit channel in
``mem_prb_``     south  56    core_clk     470 ps      credit channel in
``mem_prs_``     south  33    core_clk     470 ps      credit channel out
``mem_active``   south  1     core_clk     470 ps      out
``ahb_``         west   86    fabric_clk   1.1 ns      AHB-Lite slave, 32 bits
``scan_en``,     west   193   core_clk,    350 ps in   96 chains, see Scan and
``scan_in``,                  fabric_clk   ``func``,   test mode
``scan_out``                  (chain 95)   3.0 ns in
                                           ``shift``
``core_clk``,    west   2                              see Clocks
``fabric_clk``
``core_rst_n``,  west   2                  one core    see Resets
``fabric_rst_n``                           period
================ ====== ===== ============ =========== ==========================

P is 0 to 3, and the pin counts of ``upP_`` are per port. Gorget-L2S
interface gives every field, the credit counts and the protocol.

The budget is the maximum input and output delay that the slice's
constraints leave to the outside, and the minimum is 0 ps on every port. It
counts from the mean clock arrival at the slice's own registers, not from the
clock pin (see Clocks). Every output is taken as a 4 fF load and every input as
driven by BUFx4_ASAP7_75t_R. Every port input and output is a flop at the
pin, except ``upP_rsp_ready``, the AHB address-phase inputs and
``ahb_hreadyout`` (Gorget-L2S slice top, Units).

Clocks
------

=============== ========= ========= =================================================
clock           frequency period    reaches
=============== ========= ========= =================================================
``core_clk``    850 MHz   1.176 ns  every register but the AHB side, the four banks,
                                    all 48 memories
``fabric_clk``  400 MHz   2.5 ns    the AHB registers and the synchronizers at the
                                    west end
scan shift      100 MHz   10 ns     both clocks, with ``scan_en`` high
=============== ========= ========= =================================================

The two clocks are asynchronous to each other. Setup is timed with 35 ps of
uncertainty and hold with 8 ps, with 5% derates on cells and nets, at SS
(0.63 V, 100 C) for setup and at SS and FF for hold.

``core_clk`` enters on the west edge at the spine and drives one tree for
the top's registers, its eight memories and the four banks' clock pins.

=============================== ========== ========= ==========================
figure at SS                    measured   limit     run
=============================== ========== ========= ==========================
insertion, clock pin to the     456.6 ps   595 ps    release-1.4
latest of 53,775 sinks
skew over all sinks             84.4 ps    100 ps    release-1.4
mean latency of the top's       403.4 ps             release-1.4
registers
port registers against that     31.2 ps    58.8 ps   release-1.4
mean
=============================== ========== ========= ==========================

The port budgets count from the mean latency, so a path from a register of
the GPU crossbar or the home agent into the slice meets its budget when that
register is clocked at about the same time as the slice's registers, about
403 ps after the clock reaches the slice's pin at SS. Balance your clock to
the neighbouring blocks to that arrival. At the fast corner the insertion is
about half as long (estimate, Gorget-L2S specification, Clocks).

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time, without regard to either clock. Each passes through a synchronizer of
its own domain inside the slice, so you need no synchronizer outside. Both
clocks must run while a reset is asserted, because each minimum length counts
cycles of both.

================= ================================ ==================================
reset             minimum length                   effect
================= ================================ ==================================
``core_rst_n``    16 ``core_clk`` and 8            empties the banks, the buffers,
                  ``fabric_clk`` cycles            the credit counters, the counters
                                                   and the error flag
``fabric_rst_n``  8 ``fabric_clk`` and 16          resets CTRL and the register side
                  ``core_clk`` cycles              of the status path, traffic goes on
================= ================================ ==================================

Both resets may be asserted in any order and overlap, and each then needs
only its own minimum. At the nominal clocks, both lengths are 20 ns, which is
the length that the testbench uses (Gorget-L2S verification).

==================================================== ==========================
event                                                time
==================================================== ==========================
every ``core_clk`` output valid, ``upP_req_ready``   within 4 core cycles of
and ``mem_active`` low after ``core_rst_n`` falls    the assertion
``upP_req_ready`` and ``mem_active`` high after      within 80 core cycles
``core_rst_n`` rises                                 (70 in the testbench)
``ahb_hreadyout`` high after ``fabric_rst_n`` rises  within 5 fabric cycles
==================================================== ==========================

The banks clear their sector states in the cycles between the release of
``core_rst_n`` and ``mem_active``. When ``mem_active`` falls, the home agent
must drop every transaction with the slice and go back to its initial credit
counts, as Gorget-L2S interface (Resets) states. After ``fabric_rst_n``
alone, the counters, ERROR and STATUS read 0 until the first snapshot after
the release has reached the register side (Gorget-L2S slice top, Resets), so
a read just after the release can show 0. The reset pins are
constrained to reach their synchronizers within one core period (1,176 ps),
with no hold check.

Bumps and supply
----------------

The slice has one supply, VDD and VSS, with no power switch. Its supply
pins are its M9 straps, and it is fed from bumps on them. The IR analysis
models each bump as its 16 x 16 um pad footprint on the M9 straps of its
rail.

====================== =====================================================
item                   value
====================== =====================================================
bump pitch             50 um for each rail, in x and y
VSS phase              bumps at multiples of 50 um from the slice's
                       lower-left corner
VDD phase              offset from the VSS grid by 25 um in x and in y
feed points            2,400 VDD and 2,449 VSS on the pads (slice-signoff-2)
buffer memories        at most two in one 50 um bump cell
====================== =====================================================

The drop figures below hold only for this phase of the bump grid. If you
place the slice on another phase, check the eight buffer memories of the
spine against the bump cells again (Gorget-L2S specification, Top share) and
repeat the top's IR analysis with the new feed points, which ``make
bump-sources`` writes from the grid.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The drop is analysed at the typical corner with the power of
the sustained workload.

=========== ======== ================ ================ ==================
level       share    VDD              VSS              run
=========== ======== ================ ================ ==================
bank        0.5%     0.343% (2.40 mV) 0.317% (2.22 mV) bank-signoff-4
top         2.5%     2.072% (14.5 mV) 2.038% (14.3 mV) slice-signoff-2
**slice**   **3%**   **2.415%**       **2.355%**       slice-flat-2
=========== ======== ================ ================ ==================

The drop runs from the bump pads to the cells. The bumps' own resistance and
your package and grid above them are outside these figures. The analysis
adds the specification's assumed memory power (3.5 mW for each data memory,
4 mW for each tag memory, 1.5 mW for each state memory and 2.5 mW for each
buffer memory) to the cells' power, so it is an estimate.
The power of the sustained workload is 369.3 mW for the slice with its four
banks, at TT (slice-signoff-2), and 69.2 mW for one bank (bank-signoff-4),
both estimates because the memories have typical-only views.

Scan and test mode
------------------

Every flop is a scan flop except the first two stages of each reset
synchronizer and the two flops of the fabric synchronizer's ready chain,
which drive ``ahb_hreadyout``. Scan can neither set nor observe the two
ready-chain flops or the ``ahb_hreadyout`` output. The slice has 96 chains,
each within one clock domain, so no lockup latch is needed.

=============== ==================== ======= ========== ==================
chains          ``scan_in`` and      count   flops      clock
                ``scan_out`` bits            per chain
=============== ==================== ======= ========== ==================
bank B          16B to 16B+15        16 each 555 to 556 ``core_clk``
top             64 to 94             31      at most    ``core_clk``
                                             700
top             95                   1       at most    ``fabric_clk``
                                             700
=============== ==================== ======= ========== ==================

The bank's flop counts are those of the stitched netlist of run bank-route-1
(Gorget-L2S specification, Test). The scan shift check passes through every
chain of the routed netlists (README, run slice-route-2). The chains are
stitched in the layout, and the RTL ties ``scan_out`` bits 64 to 95 low, so
take each chain's length and order from the delivered netlist and generate
your patterns on it.

To shift, hold ``scan_en`` high, run both clocks at up to 100 MHz and hold
both resets released. ``scan_en`` is also the test enable of every clock
gate, so every register's clock runs while it is high. Keep ``scan_en`` low
in functional mode. The scan ports are timed against 3.0 ns in the
``shift`` mode and 350 ps in the ``func`` mode.

Views
-----

``make handoff`` collects the views of both revisions under
``build/handoff/base/`` and ``build/handoff/eco/``. Each folder holds a
manifest (``manifest.rst``) that lists every file with its revision, the
run of its level, its size and its SHA-256, and the commit that collected
it. The manifest is written only when every view is present and names its
design, so a folder without one is incomplete.

============================= ====================================================
file                          how it is made
============================= ====================================================
``gds/l2s_slice.gds``         the routed top's DEF streamed with the kit's cell
                              layouts, and the bank's GDS read in for each
                              instance (``flow/merge_gds.py``)
``gds/l2s_bank.gds``          the routed bank's DEF streamed with the kit's cell
                              layouts (``flow/merge_gds.py``)
``lef/l2s_bank.lef``          abstract of the routed bank with every layer it uses
                              blocked, so that the top routes over it on M7 alone
                              (``flow/16_views.tcl``)
``lib/l2s_bank_ss.lib``,      timing model of the routed bank on its extracted
``_tt.lib``, ``_ff.lib``      wires, one corner in each session, from the
                              constraints without input drivers
                              (``flow/16_views.tcl``)
``netlist/l2s_bank.v``,       the routed levels' netlists with the chains
``netlist/l2s_slice.v``       stitched (``flow/15_finish.tcl``)
``spef/LEVEL_ss.spef``,       each level's routed wires extracted with the kit's
``_tt.spef``, ``_ff.spef``    rules, a file for each corner (``flow/17_spef.tcl``)
``sdc/LEVEL_func.sdc``,       each level's committed constraints of that mode,
``_shift.sdc``                read on the routed database with its SS parasitics
                              and written back as plain SDC (``flow/18_sdc.tcl``)
============================= ====================================================

The top's netlist and SPEF hold the top's own cells and wires, with the four
banks as instances of ``l2s_bank``. To time the slice flat, link both
netlists and read the bank's SPEF once for each instance (``read_spef -path
u_bank0`` to ``u_bank3``), as the project's flat timing does (run
slice-flat-2). The kit's extraction rules hold one model, so the SS, TT and
FF files of a level carry the same parasitics. They are written under each
corner's name so that your flow can pair each corner's libraries with a file
of its own.

The SPEF comes from the flow's extraction, which splits each long wire into
short pieces, each with its share of the capacitance. The sign-off's
extraction gives a straight segment one resistor and puts its capacitance on
one node, and so reads the bank crossings' landing slews higher. On the
base of release 1.4 its worst landing pin is ``cross_land7014/A`` at
283.7 ps at SS, under the 320 ps limit, where no pin reads over 238.5 ps on
the flow's extraction, which the hand-off SPEF carries (runs slice-route-5,
slice-route-7, release-1.4).
An extraction of your own that lumps long segments will read the same
difference on these wires.

The written SDC differs from the committed constraints in three ways. The
port budgets, which the committed files set at the mean clock arrival of the
layout, name a register clock pin at that arrival as ``-reference_pin``. The
clocks are propagated. The input drivers name their cell without a library,
so one file serves every corner. Read with the level's SPEF of that corner
(and, for the top, the bank's Liberty of that corner), each level's files
give the same worst setup and hold slack as its flow's last stage.

The memories are the kit's fakeram views. They have an abstract and a timing
view, but no layout, so each of their cells is left empty in the GDS. Put
your memories' layouts into those cells, under the same names, before DRC and
LVS at chip level.

Build the views of one revision with its run names, which the manifest
records. For example::

   make handoff-base HANDOFF_base_bank_RUN=release-1.4 HANDOFF_base_slice_RUN=release-1.4

``handoff-base`` first builds the routed base levels, their GDS and the bank's
views (``make gds-bank views-bank gds-slice``). Give ``HANDOFF_base_BUILD=`` to
collect from databases that stand already. ``handoff-eco`` builds the ECO
layout's databases (``make eco``) and collects from them; it fails, naming
each missing file, where one is absent. Both manifests, ``runs/handoff-base.rst``
and ``runs/handoff-eco.rst``, were made from the layouts of run release-1.4:
the bank of make-signoff-4 and the top of make-signoff-5, byte for byte.
Against release 1.3 both levels carry the RTL mends at the memory-side port
and were laid out anew in the outline frozen at RTL freeze; compare the
manifests' checksums to see which views changed.

Typical-only memory models
--------------------------

The kit's memory views have one timing view, for the typical corner, which
serves at SS, TT and FF alike. For that reason the constraints derate the
memories by 10% early and late, where every other cell takes 5%. What rests
on these views is an estimate.

At the top, the eight ``fakeregfile_128x64`` memories of the merge and
writeback buffers sit at the two ends of the spine. The following rest on
their view:

- Timing into and out of them at every corner: the masked fill and merge
  writes, the fill reads into each bank's home register, and the writeback
  drain to ``mem_wb_``. Their slack at SS and their hold at FF are
  estimates.
- The top's hold repair at their pins, which works from their typical hold
  times.
- The clock tree's balance at their clock pins, which counts their typical
  clock pin load.
- The workload power of the top, and the 2.5 mW for each buffer memory in the
  IR analysis, which is the specification's assumed figure and no
  measurement.

In each bank, the same holds for the data, tag and state memories. The bank's
worst setup path starts at the tag memory's read data (+75.9 ps at SS,
bank-signoff-4), so the bank's setup margin, and with it the arcs of the
bank's SS, TT and FF timing models, is an estimate too. When you replace the
memories, time the slice again with your memories' views at each corner.

ECO revision
------------

The ``eco`` revision is ``base`` with two functional changes, applied by
script to the routed databases of ``base`` with the clock tree, memories,
pins and power grid frozen. The outline, the pins, the bumps, the clocks
and resets and the scan ports are those of ``base``, so you place and
connect ``eco`` as you do ``base``. Gorget-L2S specification and Gorget-L2S
interface each give the changes in a section of their own (ECO revision).

================================ ========== ===================================
change                           level      what you see
================================ ========== ===================================
sector-level ordering            bank, all  a request waits only on a pending
                                 four       transaction of its own sector, or
                                 instances  on a miss of its line that waits
                                            for an eviction
unexpected-fill flag             top        ERROR[1] at offset 0x00C is set by
                                            a fill that names a merge entry
                                            with no pending sector
================================ ========== ===================================

Sector-level ordering changes the order at the ports. One port's requests to
one sector are still served in the order sent, but its requests to
different sectors of one line can be answered in any order, so match the
responses by id. On ``mem_req`` the home agent can see requests for several
sectors of one line outstanding at once, and a ReadShared or ReadUnique for
a sector before the WriteBacks of that line's other sectors. A request for
a sector always follows every WriteBack or CleanEvict of that same sector.
The messages, their fields and the credit counts are those of ``base``. The
``eco`` revision assumes that the home agent accepts sector-level ordering
and applies the memory-side rules to each sector on its own, and that
acceptance lies outside this repository. Use ``base`` with a home agent
that orders by line.

The unexpected-fill flag changes the register map alone. ERROR[1] is sticky,
cleared by a write with bit 1 set or by ``core_rst_n``, and kept through
``fabric_rst_n`` alone. The fill that sets it is dropped, as in ``base``.
Gorget-L2S interface (ECO revision, Unexpected-fill flag) gives the timing
of a set and a clear that meet.

The flag adds three flops on ``core_clk``, which join existing ``core_clk``
leaves and chains 73, 77 and 64 (now 573, 572 and 572 flops), and three on
``fabric_clk``, which join chain 95 (now 220 flops). Every chain stays within
700 flops, and no scan port changes (run eco-slice-2). Take the chain lengths
of ``eco`` from its own netlist, or from ``scan_chains.json`` beside its
routed database.

The views of ``eco`` are made as those of ``base``, from the ECO layout's
databases. The ECO layout stages (``make eco``) write the netlists, the
routed databases, the bank's views and the GDS, the last with the same
merge as for ``base``. The SPEF and SDC are then made by the same scripts
as for ``base``, from the same committed constraints. The bank's abstract keeps its
pins, and its timing models change with the patched logic. The manifest in
``build/handoff/eco/`` names the runs that its databases come from.
