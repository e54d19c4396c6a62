slice-ir-1: the top's static drop, and the missing layer between its M5 and M7 straps
=====================================================================================

The top's static IR drop had never been measured, because the whole sign-off
slice-signoff-1 stopped during its IR step. This run measures it on the same
routed top (the slice-route-1 layout, grid and buffer macros as committed),
finds why it fails by four orders of magnitude, and measures a grid change
that brings it under the top's share of 2.5% per rail.

What ran
--------

The configuration was a copy of ``signoff/l2s_slice.toml`` whose ``[files]``
name that layout's DEF, GDS and synthesized netlist. No sign-off run matches
today's bank GDS, so the copy adds ``power.macro_mw.l2s_bank = 69.2``, the
bank's workload power in bank-signoff-3. Without it each bank would count
with its Liberty leakage alone.

::

   signoff run build/ir2/l2s_slice_ir.toml --only power,ir --out build/ir2/run1 -j 4

================================= ========================================
step                              time and memory
================================= ========================================
export, extraction, workload      about 5 min
power (check ``power`` passes)    481 s from the start
grid connectivity, VDD and VSS    2.4 min each
IR solve, VDD                     4.5 min
IR solve, VSS                     4.0 min
IR step, both rails               13.8 min
whole run                         21 min 55 s
largest process                   7.25 GB (one OpenROAD session)
sign-off's processes together     10.2 GB at most
================================= ========================================

The solver runs on one thread, one rail after the other, so ``-j`` does not
shorten the IR step. At least 23 GB of the machine's 47 GB stayed free
throughout. slice-signoff-1 had written its VDD script and started the
solver when its session ended. Nothing there points to a hang.

Result
------

::

   PASS  power        4 of 4 items passed, 481 s
   FAIL  ir           0 of 2 items passed, 1312 s
         fail drop/VDD: 57452 % (at most 2.5), 4.02e+05 mV at u_merge_buf.g_sram[0].u_merge_sram.u_macro (14.68, 282.624)
         fail drop/VSS: 8876.2 % (at most 2.5), 6.21e+04 mV at _081284_ (513.864, 499.5)
         note: static, with ideal supplies: VDD over its 51 pin shapes on M9; VSS over its 52 pin shapes on M9
   figures: power_mw=368.42

The workload power is 368.4 mW, made up of four banks at 69.2 mW, eight
buffer macros at 7.2 mW each (4.7 mW from their Liberty and the assumed
2.5 mW) and 33.9 mW of the top's own cells. The specification's power plan
took 3.97 mW for each buffer macro.

========================= ============================ ============================
region                    worst VDD drop               worst VSS drop
========================= ============================ ============================
buffer macros, spine      402 V, merge macro 0         456 mV, writeback macro 3
spine cells               402 V                        826 mV
north strip               199 mV                       62.1 V, east end
south strip               21.0 V                       2.75 V
bank instances            13.2 mV at bank 3's centre   12.8 mV at bank 1's centre
========================= ============================ ============================

Volts of drop are not physical. They show that part of the grid has almost
no metal path to the feed. The check draws no picture. A map drawn from its
voltage files shows the whole spine and the south strip at the worst value
on VDD, and the north strip on VSS, while each bank reads as one point at
its centre.

Feed
----

The committed configuration gives no ``power.sources``, so the check feeds
each net over the full length of every M9 strap. The specification's power
plan models each bump as a 16 x 16 um pad on the M9 straps, on a 50 um grid
for each rail, with VDD offset by 25 um. The sign-off does not model this
unless the configuration lists the pads. To test the plan's model, the ir
check's own OpenROAD script (``ir/VDD.tcl`` and ``ir/VSS.tcl`` of this run,
with the same instance powers and resistances) was run again by hand. Its
feed was replaced by squares as wide as the M9 strap, which tile the pad's
16 um along each M9 strap of its rail that the pad touches, as the check
itself does with ``power.sources`` points. That gives 100 VDD pads and 121
VSS pads (edge pads cut at the die), with 2,000 and 2,079 squares on the
committed grid. On the committed
grid this feed changes nothing that matters (VDD 402 V, VSS 62.1 V).

The pad figures here, and those of the fix below, are diagnostic estimates
from a changed copy of the check's generated solver script, not sign-off
results. The sign-off's own figure for the top comes only from a whole run
on a routed top with ``power.sources`` in the configuration.

Cause
-----

M5 and M7 both run vertically on this kit, and the top has no M6 straps.
The grid stage joins M5 to M7 (``add_pdn_connect`` between consecutive strap
layers), and that join can only be made where an M5 strap happens to lie
under an M7 strap of the same net. With pitches of 5.4 and 10.24 um that
happens at a few places only:

==== ================================================ ==============================
net  M5 to M7 joins                                   where
==== ================================================ ==============================
VDD  10 short via stacks                              the strips, x = 25.0, 127.6,
                                                      230.2, 322.0, 424.6 um
VSS  4 via stacks each 138.6 um long (a fifth was     the spine, x = 24.8, 116.6,
     dropped by the grid stage)                       219.2, 413.6 um
==== ================================================ ==============================

The spine's VDD, with all eight buffer macros, has no join at all. Its
112.8 mA comes up from the south strip through a 0.024 um wide M5 strap that
the grid stage fitted into the 4.644 um gap between banks 2 and 3
(x = 258.156 um, y = 5.1 to 180 um). The check's own current file shows the
whole current in that strap. The north strip's VSS has no join either and is
fed the same way from the spine.

The same stacks are layout faults. Each of the 11 ``M6.W.2`` markers of
slice-signoff-1 lies on one of these joins (x = 24.8, 116.6, 219.2 and
413.6 um in the spine, and the VDD joins in the strips). The VSS stack at
x = 219.24 um is the one that slice-route-1 names for 606 of its 1,006
router violations ("M4 signal wires against the via stacks of the M5 straps
at x = 219.24 um, through the whole spine"). Its M6 metal also stands across
every horizontal M6 track of the spine at that x. The grid stage also
reports 47 places where an M5 strap at a buffer macro's edge could not be
joined to the macro's M4 pins.

Fix
---

The change is to the top's grid settings only. ``flow/4_grid.tcl`` already
joins each strap layer to the next and handles narrow macros, so it stays as
it is. Against ``flow/l2s_slice.json`` as committed:

::

   @@ -59,13 +59,18 @@
      "grid": {
        "rails": ["M1", "M2"],
        "straps": {"M5": {"width_um": 0.12, "spacing_um": 0.072, "pitch_um": 5.4, "offset_um": 1.08},
   +               "M6": {"width_um": 0.288, "spacing_um": 0.096, "pitch_um": 10.8, "offset_um": 1.08},
                   "M7": {"width_um": 0.544, "spacing_um": 0.096, "pitch_um": 10.24, "offset_um": 2.0},
   -               "M8": {"width_um": 1.6, "spacing_um": 1.0, "pitch_um": 10.0, "offset_um": 2.0},
   -               "M9": {"width_um": 1.6, "spacing_um": 1.0, "pitch_um": 10.0, "offset_um": 2.0}},
   +               "M8": {"width_um": 2.0, "spacing_um": 1.0, "pitch_um": 6.0, "offset_um": 2.0},
   +               "M9": {"width_um": 2.0, "spacing_um": 1.0, "pitch_um": 6.0, "offset_um": 2.0}},
        "cut_pitch_um": {"M7": 0.078, "M9": 0.114},
        "pin_layer": "M9",
        "macro_connect": ["M4", "M5"],
   -    "block_connect": ["M6", "M7"]
   +    "block_connect": ["M6", "M7"],
   +    "narrow_macro_width_um": 10.0,
   +    "narrow_macro_straps": {"M5": {"width_um": 0.12, "spacing_um": 0.072, "pitch_um": 1.08, "offset_um": 0.27}},
   +    "narrow_macro_halo_um": 1.08,
   +    "narrow_macro_connect": [["M4", "M5"], ["M5", "M6"]]
      },

The change has three parts. It gives these joins between the layers on
each net, counted in the grid stage's DEF on the committed floorplan:

========== ============================ ====================
layers     as committed (VDD, VSS)      proposal (each net)
========== ============================ ====================
M5 to M6   10, 4 (M5 to M7 overlaps)    1,569
M6 to M7   3,048, 3,042 (bank pins)     3,788
M7 to M8   2,500, 2,500                 4,150 and 4,200
M8 to M9   2,550, 2,600                 7,055 and 7,224
========== ============================ ====================



- Horizontal M6 straps in the spine and strips (the banks block them) cross
  every M5 and M7 strap. They replace the chance overlaps, so no M5 to M7
  stack and no tall M6 column is left. A pair of 0.288 um straps every
  10.8 um takes about 7% of the M6 tracks in the spine. It also clears the
  four 138.6 um columns that block all of them today.
- The bank's narrow-macro grid (bank-signoff-3) is given to the eight buffer
  macros, now that M6 exists to join it to. The 47 unjoined pin ends go
  away.
- M8 and M9 carry no signals at the top. Straps of 2.0 um every 6 um
  instead of 1.6 um every 10 um halve their sheet resistance from the pads,
  and cost no routing.

The fix was measured without a re-route. The flow's grid stage was run with
the changed settings on slice-route-1's own pinned floorplan (its
``3_pins.def``). With the committed settings, the same stage gives the routed
DEF's special nets byte for byte. The new special nets, M9 pins and vias then
replaced the old ones in a copy of the routed DEF. The taps and fillers in
the gap between the banks were removed, because the new grid drops those
1,294 short row ends, which are empty at that stage. The ir
check's own script was then run on that copy, feeding over the M9 pins as
the committed configuration does, and over the bump pads. Each run took 4 to
5 minutes and up to 7.7 GB. The same settings, with the committed stage
scripts on the committed floorplan, give a grid in one piece on both nets,
with no unjoined pin and no removed via.

====================================== ============== ============== ============== ==============
grid                                   VDD, M9 feed   VSS, M9 feed   VDD, pads      VSS, pads
====================================== ============== ============== ============== ==============
as committed (this run)                402 V          62.1 V         402 V          62.1 V
M6 and narrow-macro straps             13.23 mV,      12.80 mV,      19.00 mV,      18.12 mV,
                                       1.89%          1.83%          2.71%          2.59%
the same, M8 and M9 2.0 um at 6 um     11.35 mV,      11.77 mV,      14.58 mV,      14.28 mV,
(the proposal)                         1.62%          1.68%          2.08%          2.04%
====================================== ============== ============== ============== ==============

The proposal meets the top's share of 17.5 mV on both rails with either
feed, by 2.9 mV or more with the pads. The worst point of every fixed case
is a bank instance (see below). Apart from the banks, the worst is a
writeback macro at the east end of the spine. Macro 3 reads 9.58 and
18.37 mV on VDD on the first fix (M9 feed, pads) and 12.32 mV on the
proposal with pads, and macro 2 reads 10.74 mV on VSS on the proposal with
pads. Macro 3 lies
22 to 31 um east of the last VDD pad column (x = 475 um). With pads on the
proposal, the spine's cells are at most 5.6 mV on VDD and 7.6 mV on VSS, and
the north strip at most 8.0 and 6.8 mV.

A fourth variant, with M6 straps at 2.16 um over the buffer macros joined
to M7, was worse. Writeback macros 2 and 3 reached 50 mV, because its M6
straps cut the core straps at the macro halo and met few M7 straps. It is
not proposed.

What the figures leave out
--------------------------

- Each bank counts as one instance. The solver puts a bank's current into
  each of its M6 pin straps at one point, on the bank's centre line, and that
  current then flows along the strap to the nearest M7 strap. This is 3.7 um
  for the east banks (x = 387.342 um, nearest VDD M7 strap at 383.68 um) and
  1.3 um for the west banks. The bank centre reads 13.2 mV on the east banks
  and 8.0 mV on the west with the M9 feed on the committed grid, although
  both sides have the same straps. The bank itself draws its current along
  the whole strap, so these figures overstate the drop at the bank pins.
- The signal wires are slice-route-1's. The added M6 straps will short
  against that layout's M6 wires until the top is routed again, and the
  route's use of M6 in the spine is not measured here.
- The buffer macros' power is their typical Liberty figure plus the assumed
  2.5 mW, and the banks' is bank-signoff-3's workload power, so all figures
  are estimates.
- Neither DRC nor routing was run on the new grid.

Open
----

The top's IR row in the pending list stays open until a top routed on the
new grid passes ``ir`` in a sign-off run. The committed configuration feeds
the top over every M9 strap, which reads 5.8 mV lower than the
specification's pads on the first fix. If the pads are meant to be judged,
``power.sources`` must list them.
