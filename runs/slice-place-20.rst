slice-place-20: one fenced strip per upstream port
==================================================

The first ``SIGNOFF_RECORD=--record make signoff`` on the mended RTL (commit
a29f0db, make-signoff-4) stopped at the top's global route: GRT-0116, with
5,858 overflowed gcell edges. The congestion lay in the north-east corner,
over upstream port 3's registers, where the global route asked up to 338% of
what detailed routing can fill at (487.9, 489.1) um. Release 1.3's top routed
from the same floorplan, and the RTL change adds no logic to the north strip.

Cause
-----

The north strip was one fenced region across the die, for the registers and
skid buffers of all four ports. The pin stage puts each port's pins over its
own half of a north bank (port 0 at x = 10.8 to 128.9 um, port 1 to 247.2 um,
port 2 at 269.1 to 387.2 um, port 3 to 505.5 um), but the fence did not hold a
port under its pins. The top netlist that the mended RTL gives (760 more
cells in the spine and the south strip) led the placer to spread ports 1 and
2 across their neighbours' halves, and port 3 was pressed east into the
corner. Both layouts below were built to the global route from the same
flow; the release 1.3 RTL (commit 111b1f2) was rebuilt for the comparison.

=============================== ============= ============= =============
at the placement (7_place)      111b1f2, one  a29f0db, one  a29f0db, one
                                strip         strip         strip a port
=============================== ============= ============= =============
port 1 cells, x at 10/50/90 %   138/202/312   135/209/336   141/191/243
port 2 cells, x at 10/50/90 %   233/318/381   175/316/391   272/321/374
port 3 cells, x at 10/50/90 %   402/454/504   414/467/507   405/468/505
port cells outside their pins   629           975           169
(more than 5 um)
``up3_req_data`` loads more     29            105           36
than 15 um from their pin
=============================== ============= ============= =============

The fix
-------

``flow/macros.py`` fences the north strip as four regions, one a port, each
over half of its north bank (the strip's ``over`` and ``span`` in
``flow/l2s_slice.json``), and each takes the port's own registers and the
logic that talks only to them and that port's pins. The outer regions reach
the core edge, and the 4.6 um gap between the banks stays open.

============================== ============== ============== ==============
global route and tree          111b1f2, one   a29f0db, one   a29f0db, one
                               strip          strip          strip a port
============================== ============== ============== ==============
overflow (max H / max V /      2 / 0 / 6      15 / 5 / 5,858 1 / 0 / 5
total)
tightest area                  173% at        338% at        133% at
                               (289.6, 8.0)   (487.9, 489.1) (493.6, 321.5)
die share above 100%           8.7%           9.2%           5.7%
global route wire length       3,005,942 um   3,199,910 um   3,049,545 um
shift-mode hold buffers at     6,949 + 438    7,422 + 332    6,270 + 297
the tree stage
setup and hold after the tree  +23.0, +8.0 ps +27.8, +8.0 ps +29.9, +8.1 ps
============================== ============== ============== ==============

The trial ran from a copy of make-signoff-4's build, so the bank and the
top's synthesis were those of that run; the bank's macro stage ran again with
the changed script and gave the same DEF, so the bank kept every later stage.
The global route and the tree were judged only at this step.

The south strip
---------------

The second attempt of make-signoff-4 (commit e95307f, the fences above)
routed, and the ECO stage of the routed top stopped: ``cross_wire10006: its
longest segment is not vertical``. Its landing buffer had stood in the south
strip at (164.1, 6.5) um after the repair stage and in the spine at (264.7,
181.7) um after the clock tree stage; 641 landing and 110 launch buffers of
the south crossings had left the strip the same way (751 of 8,110). The clock
tree stage puts 629 shift-mode hold buffers and 99 slew buffers into the
south strip, which held 4,250 cells after the repair stage against 3,966 on
release 1.3's RTL (27 more memory-side flops, their logic and 86 more launch
buffers), and the strip had no free sites left near them.

The south strip is now 7.56 um deep instead of 5.4 um: eight more rows, so
that everything above it moves by a multiple of the 2.16 um grid on which the
buffer macros' pins meet the M4 tracks. The die grows to 506.52 um, and the
bump feed points were generated again from the new grid.

================================== ================= =================
after the ECO stage's first step   south strip 5.4   south strip 7.56
                                   um (e95307f)      um (trial)
================================== ================= =================
crossing buffers off their side    751               0
global route overflow              1 / 0 / 5         2 / 0 / 2
setup and hold after the tree      +29.9, +8.1 ps    +55.3, +8.1 ps
ECO stage of the routed top        stopped on        0 markers, 0 wiring
                                   cross_wire10006   faults, setup
                                                     +11.5 ps, hold
                                                     +3.3 ps (flow's
                                                     extraction)
================================== ================= =================

Crossing buffers off their runs
-------------------------------

``signoff run signoff/l2s_slice.toml --only electrical,slack`` on the routed
trial (output folders ``so-t3`` and ``so-t4`` of the trial's build) judged
the slew of four crossing landing pins over the 320 ps limit. Moving the
landing buffers that stood more than 20 um beside their runs (98 of them,
with 125 launch buffers) left two, whose buffers stood closer:

====================== ============= ============= =========================
SS slew at sign-off    so-t3         so-t4         buffers of the crossing
====================== ============= ============= =========================
``cross_land3964/A``   341.2 ps      under 320 ps  landing buffer 45.9 um
                                                   beside its channel run
``cross_land7008/A``   338.5 ps      336.2 ps      landing buffer 11 um
                                                   beside its channel run
``cross_land7798/A``   322.1 ps      under 320 ps
``cross_land7626/A``   320.9 ps      320.4 ps      launch buffer 7.4 um
                                                   beside its run over bank 3
setup, hold            +13.3, +3.3   +13.3, +3.2
                       ps            ps
====================== ============= ============= =========================

The pins are those of the runs' ``max_slew.rpt`` at SS in the shift mode;
the functional mode lists the same.

The ECO stage of the routed top now moves every crossing buffer more than
5 um off its run (``crossing_detour_um`` in ``flow/l2s_slice_backend.json``).
That layout is the one that make-signoff-4 judges.

Within the frozen outline
-------------------------

The specification's limits freeze the top's outline at 516.348 x 504.36 um,
so the 7.56 um south strip fails the die area goal (make-signoff-4). A trial
took the 2.16 um from the spine instead (140.94 um), which keeps the die at
504.36 um. Its global route overflowed 2 gcell edges (tightest 147% at
(505.0, 321.5) um), and setup after the tree was +8.2 ps, hold +8.0 ps. Its
clock tree stage put 617 crossing buffers of the south strip into the spine,
though, and the ECO stage of the routed top stopped on ``cross_wire10006``
as in the 5.4 um layout. The strip's depth alone therefore does not keep the
crossing buffers in place; the trial at 7.56 um with the taller die happened
to move none. This layout was not committed.
