bank-place-2: bank with 16 scan chains
======================================

The bank RTL with 16 scan ports (27,413 cells, 8,809 flops after synthesis)
was placed with ``make place-bank check-floorplan-bank``. The working tree's
RTL did not compile at the time, so the netlist was synthesized from the
committed RTL. Timing is the placement estimate at SS (0.63 V, 100 C) with
ideal clocks, the platform's wire values and clock wires on M5.

Results
-------

=================================== =============================
figure                              value
=================================== =============================
WNS / TNS (setup)                   +74.0 ps / 0
worst hold                          +22.8 ps
placed utilization                  48.31% (target 46% routed)
cell area with taps and end caps    5,426 um2
cells                               35,930 (958 taps, 4,452 end caps)
SLVT share                          0.5%
scan chains                         16 of 550 or 551 flops
congestion estimate                 routable; worst spot 128% at the state macro's pins
=================================== =============================

The worst path runs 24 cells from a transaction-table entry to the memory
request register (``u_table.entry_dirty[9][1]`` to
``u_table.mreq_opcode[0]``). It is logic, not wire: no stage takes over
72 ps. The state loop has 230 ps from the state macro and 195 ps from the
tag macro to the B3 register, which leaves room for the sector-overlap ECO.

The floorplan check fails on one item:

::

   FAIL  placed utilization within the band that leaves room for the tree and repair: 48.31%, band 38.0 to 46.0%

The specification's outline assumes 4,300 um2 of cells and 250 um2 of taps.
The scan swap alone adds 642 um2 (8,809 flops at 0.073 um2 each), and the
placed cell area with taps is 5,426 um2. Allowing 10% for the clock tree and
hold repair (about 6,000 um2), the core for 46% is about
(13,026 + 6,000) / 0.46 = 41,360 um2, or about 249 x 166 um at 1.5:1. The
outline in the specification must grow before the layout is taken further.

Not checked: clock tree, routing and sign-off timing.
