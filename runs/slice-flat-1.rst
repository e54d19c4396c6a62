slice-flat-1: flat timing and clock insertion of the routed slice
=================================================================

The slice was timed flat in OpenSTA (``sta``), with the top's routed
netlist and the signed-off bank's netlist read four times as ``u_bank0`` to
``u_bank3``. Sign-off times each level alone and reads the bank as its
timing view, so it sees no path inside a bank with the top's clock tree in
front of it. This run covers those paths, and it also measures the
insertion and skew from ``core_clk`` to every sink of the slice, which
neither level's sign-off does.

Inputs
------

============== ==================================================================
input          source
============== ==================================================================
top            ``build/signoff-slice`` (the top's sign-off of 07:20): ``layout/final.v``
               and ``parasitics/SS.spef``, ``FF.spef`` from its own extraction
bank           bank-signoff-3's output (verdict PASS): ``layout/final.v`` and
               ``parasitics/SS.spef``, ``FF.spef``, read with ``-path u_bankB`` for each copy
cells          the kit's NLDM views at SS and FF for RVT, LVT and SLVT, and the four
               macros' views
constraints    ``constraints/l2s_slice_func.sdc`` and ``l2s_slice_shift.sdc``, with
               propagated clocks and the 5% derates that they set
============== ==================================================================

The top's sign-off stopped at 08:17 in its IR step, which holds its last
files, and wrote no ``report.json``. Its netlist and parasitics were already complete (written
at 07:21 and 07:34), so both checks ran on them. ``make flat-timing`` and
``make clock-insertion`` still fail on that missing report, as they must
until the top's sign-off completes. No extraction of the run's own was used.

The figures come from::

   python3 scripts/flat_timing.py timing --top build/signoff-slice \
     --bank build/flowG/work2/signoff-bank3 --jobs 3 --out build/flat/early_timing
   make clock-insertion FLAT_BANK_OUT=build/flowG/work2/signoff-bank3

The first command is ``make flat-timing`` with three sessions side by side.
Each session of one mode and corner took 5.5 minutes and 4.8 GB on one
thread.

Flat timing
-----------

================ ========== ======== ========== ======== =========== ==============
mode, corner     setup (ps) TNS (ps) hold (ps)  THS (ps) unlinked    unannotated
================ ========== ======== ========== ======== =========== ==============
func, SS         +75.8      0        +28.7      0        0           0
func, FF         +269.8     0        +6.4       0        0           0
shift, SS        +820.4     0        +28.7      0        0           0
shift, FF        +961.6     0        +6.4       0        0           0
================ ========== ======== ========== ======== =========== ==============

Every mode and corner meets setup and hold. The worst setup path is inside
the banks and matches the bank alone (+75.9 ps in bank-signoff-3), from the
tag macro's output to a replay entry's clock gate:

::

   setup 75.8 ps  u_bank0/u_tag.u_macro/rd_out[150] -> u_bank0/u_replay.g_entry[2].u_gate.u_icg/ENA
   hold 6.4 ps  u_bank0/u_replay.g_entry[2].stored[26]$_DFF_P_/QN -> u_bank0/b3_data[147]$_DFF_P_/SI

The worst hold is a scan path between two gated leaves inside each bank.
Flat, it is 0.1 ps worse than the bank's own +6.5 ps at FF. No path
between the top and a bank is among the five worst of any mode and corner.
The worst path at FF setup is an upstream input port
into a port clock gate (+269.8 ps). In shift the worst setup path is the
status synchronizer's 1,176 ps bound (+820.4 ps), and the worst hold path
is the same as in func.

The top's constraints derate the bank's timing view by 10% (``set_timing_derate``
on ``*/l2s_bank``). That matches no cell once the bank is flat, which
the timer reports as ``Warning 354: cell 'l2s_bank' not found``. The script
applies the bank's own 10% derate on its three macro types in its place.

The parasitics cover every driver that has a load. 586 drivers have no
wire, because nothing reads them. They are 31 unread ``ahb_hwdata`` bits, 20
unread upstream address bits, 6 other AHB inputs, 496 unused tag macro
outputs (124 a bank) and 33 full adders' ``CON`` outputs. The check lists them
in ``unannotated.rpt`` and does not count them.

Clock insertion
---------------

Insertion is measured at SS in func, from the ``core_clk`` pin to each
sink, midway between its early and late arrival as sign-off measures its
clock figures. It includes the constraints' driving cell at the pin (about 5 ps
to the first clock buffer's input).

=================== ======= ========== ========== =========== ==========
sinks               count   max (ps)   min (ps)   mean (ps)   skew (ps)
=================== ======= ========== ========== =========== ==========
top flops           17,720  568.1      485.8      512.5       82.3
u_bank0 flops       8,893   518.3      488.2      501.0       30.1
u_bank1 flops       8,893   529.2      499.1      511.8       30.1
u_bank2 flops       8,893   521.2      491.1      503.9       30.1
u_bank3 flops       8,893   526.5      496.4      509.1       30.1
SRAM clock pins     60      514.1      476.0      499.9       38.1
all sinks           53,352  568.1      476.0      508.5       92.2
=================== ======= ========== ========== =========== ==========

The insertion of 568.1 ps meets the 595 ps limit, and the skew of 92.2 ps
meets 100 ps, with only 7.8 ps of skew to spare. The latest sinks are
request crossbar registers (``g_req_xbar[1].u_req_xbar.req_data[*]``), and
the earliest is the writeback buffer macro's write clock
(``u_wb_buf.g_sram[3].u_wb_sram.u_macro/wclk``). The SRAM count covers 40
macros in the banks and 8 at the top, with the read and write clocks of
each register file. The timer treats only the read clock as a register
clock, so the script adds the write clocks itself.

The split of the plan (Gorget-L2S architecture, Clocks, resets and test)
does not hold, although the sum does. The leaf buffer that drives
``u_bank0``'s clock pin switches at about 280 ps (261.3 ps early and
297.7 ps late at SS), against the 230 ps that the top is given. The bank
then adds 210 to 250 ps against its 330 ps.

Open
----

- The top's sign-off has no report yet, so both make targets fail on it.
  They pass once it completes on the same layout.
- The top was routed and signed off against the abstract and views of the
  bank before bank-signoff-3. The abstract is the same byte for byte, but
  the bank's netlist and GDS differ from the ones in the top's sign-off
  configuration. This run times the signed-off bank.
- The skew margin is 7.8 ps, set by the top's own flops (82.3 ps among
  themselves). An ECO that adds clock buffers at the top can break it.
- TT was not run. Sign-off judges TT for each level alone.
