bank-signoff-1: first whole sign-off of the routed bank
=======================================================

The routed bank of bank-route-1 (``final.def`` and the KLayout GDS) was
signed off once with ``signoff run signoff/l2s_bank.toml --out
build/signoff-bank -j 8``. It took 17 minutes.

::

   SIGNOFF FAIL l2s_bank (not signed off): 20 passed; failed: bench, coverage,
   mutants, gatesim, power, ir, electrical, record; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults

The layout itself passes: timing in both modes at SS, TT and FF, the clock
tree, port skew, placement, routing, DRC, LVS, macros and the grid.

================================== ===================== ==================
figure                             sign-off              limit
================================== ===================== ==================
setup slack, SS / TT / FF (ns)     0.106 / 0.272 / 0.362 0
hold slack, SS / TT / FF (ns)      0.011 / 0.011 / 0.007 0
mean clock arrival at SS (ns)      0.220                 0.330 (bank share)
clock skew over the registers (ns) 0.023                 0.070 (bank share)
port skew (ns)                     0.013                 0.059
clock slew at TT (ps)              34.3                  60
router violations / DRC violations 0 / 0
utilization                        46.22%                46%
placed cells (no fill or taps)     36,964
================================== ===================== ==================

The DRC deck ran on 94 of the die's 468 windows, and its 39,038 markers all
lie in the 11 rules that stock blocks break too. LVS traced the GDS's metal
to the cells' pins, with the fakeram and fakeregfile macros as black boxes,
since the platform has no layout for them.

Failures
--------

**bench, coverage, mutants, gatesim, power, ir.** None of them ran:

::

   error run: the bench does not build: %Error-MODMISSING: rtl/l2s_sram_128x64.sv:14:3:
   Cannot find file containing module: 'fakeregfile_128x64' (a macro needs its [[macro]] entry ...)

The bank's bench is the top's bench, whose files include the buffer
macros' wrapper, but the bank's sign-off configuration names only the
three bank macros. The fix is a ``[[macro]]`` entry for
``fakeregfile_128x64`` with the model ``sim/macros/fakeregfile_128x64.sv``,
as the top's configuration has. Power and IR drop then run on the
workload. Until then the bank's IR drop and power are not checked.

**electrical.** 27 pins exceed the SS slew limit of 0.32 ns, in both modes:

::

   fail slew/func/SS: 27 pins over; worst rebuffer463/A 0.3612 ns (at most 0.32)

All of them lie on two branches of the ``scan_en`` tree. An INVx1
(``rebuffer460``) drives eleven INVx4, and another INVx1 (``rebuffer98``)
drives a BUFx2 and the scan enables of 16 request and replay queue flops
and the B1 clock gate. Both drivers come from placement repair and are
unchanged since then. Repair after the tree and on the global routes leaves
them alone, because ``scan_en`` is held by case analysis in both modes and
its nets count as constant unless repair is told to take them. The fix is
``repair_design -case_ports`` with a slew margin of about 15% after the
timing repair of the clock tree and global route stages, so that the
routed wire, about 12% slower here than the estimate, still fits.

**record.** ``runs/signoff.csv`` has no row for the bank. A run with
``--record`` writes it once the other failures are mended.

Not checked
-----------

The layout was built from the synthesized netlist of 05:37, and sign-off
read the netlist of 05:54 as ``files.synth``. The rtl and equiv checks
passed against the routed netlist. Workload power, IR drop and the gate
simulations did not run (see above).
