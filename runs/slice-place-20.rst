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
The global route and the tree were judged only; routing and sign-off of the
fenced layout are make-signoff-4's second attempt.
