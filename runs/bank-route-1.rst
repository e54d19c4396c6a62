bank-route-1: the bank from the new outline to a routed database
================================================================

The bank was placed on its grown core from the synthesized netlist of 05:37
(27,932 cells; bank-place-7 records the same core on the netlist of 05:46)
and taken through the clock tree, global and detailed routing and fill with
``make route-bank views-bank gds-bank``. Timing before routing is the
placement or global-route estimate. The routed figures use the extraction
rules of the platform, at SS (0.63 V, 100 C) and FF together.

Outline
-------

The placed bank of bank-place-6 holds 5,624 um2 of cells with taps and
13,026 um2 of macros. Allowing about 7% more cells for the tree and hold
repair (6,022 um2), 46% asks for 41,400 um2 of core, which at 1.5:1 is
249.4 x 166.1 um.

=============================== ================= ==================
figure                          bank-place-6      this run
=============================== ================= ==================
core (um)                       239.382 x 159.57  249.372 x 166.05
sites x rows                    4,433 x 591       4,618 x 615
data row (um above the core)    73.44             79.92
placed utilization              48.82%            45.06%
WNS / TNS at SS (ps)            +74.0 / 0         +65.5 / 0
worst hold (ps)                 +30.1             +31.2
routed utilization                                46.22%
=============================== ================= ==================

The data row moves up with the north edge, so that its margin stays
2.13 um and the floorplan check keeps it along that edge. The floorplan
check passes.

Clock tree
----------

The tree is built on the flops alone, with LVT buffers (BUFx4 to BUFx16f,
a BUFx24 root) and a skew bound of 40 ps, and clock wires priced on M5. It
gives 230 to 248 ps at the flops at SS. The 11 SRAM clock pins were taken
off the clock net first. Hanging them back on the tree took five tries,
judged at SS on the placement estimate:

============================================================ ========== =========
macro clock pin hung on                                      insertion  skew (ps)
============================================================ ========== =========
a buffer at the pin, beside the nearest leaf buffer's input  304.7      81.4
a buffer at the pin, on the best of the 8 nearest tree nets  286.1      74.4
the same, ungated tree nets only                             322.1      100.2
a BUFx12f at the best ungated net's driver, wire to the pin  341.8      121.6
a BUFx12f at that driver and a BUFx4 at the pin              275.3      51.8
============================================================ ========== =========

The second try was dropped although it measured well, because most of the
nets it picked lie behind clock gates and would have gated the SRAMs with
the registers' enables. The data macros' clock pins sit at the north edge,
about 100 um from the nearest ungated leaf. A wire of that length on M5
(19 ohm/um) into the macro's 25 fF costs some 60 ps, so the pin gets its own
small buffer, and a strong buffer by the tree net drives the long wire to
it. The script tries each ungated net that arrives 30 to 160 ps before the
flops' mean and keeps the one that clocks the pin nearest that mean.

Hold in scan shift was first repaired with the port delays read before the
tree was marked built, so they counted from an ideal clock. The ports then
seemed to miss hold by 218 ps, and repair added 7,768 buffers and left
setup at -495 ps. Both modes now read their constraints after the tree is
marked built, and shift hold starts at -7.8 ps.

Hold repair added most of the area. At a margin of 12 ps in both modes it
added 5,570 buffers and brought utilization to 46.6%. The chains' short
paths now get 4 ps and the functional mode 8 ps (about what flat timing
loses at the top), for 4,421 hold buffers.

=============================== ================ ================
figure at SS                    tree (estimate)  routed
=============================== ================ ================
insertion, clock pin to sink    275.3 ps         235.4 ps
skew, flops and macros          51.8 ps          33.9 ps
macros' mean against flops'     +8.6 ps          -4.5 ps
insertion / skew at FF          179.5 / 49.6 ps  139.4 / 18.6 ps
=============================== ================ ================

Routing
-------

Global routing on M2 to M6, with 25% of M2 to M5 held back and 15% of M6,
whose straps already take part of it, leaves no gcell edge short of tracks.
Two edges exceed the adjusted capacity by one track each, and the tightest
spot, over the state macro, asks for 105%. The use of each layer is
7% (M2) to 18% (M3). Detailed routing ends with no violation, no antenna
violation (the technology LEF states no antenna rule) and no open wire, and
the router's check of the filled database finds no marker.

=============================== ========== ========== ========== ==========
figure                          tree       global     routed     limit
=============================== ========== ========== ========== ==========
WNS at SS (ps)                  +43.4      +58.9      +75.7      0
TNS (ps)                        0          0          0          0
worst hold, SS and FF (ps)      +8.0       +9.6       +7.9       0
utilization                     45.90%     46.22%     46.22%     46%
cells (no fill)                 41,811     43,150     43,150
=============================== ========== ========== ========== ==========

The worst routed setup path runs from ``b3_tags[8]`` through two hold
buffers into the replay entry's clock gate enable. The views of SS, TT and
FF give +75.9, +276.6 and +371.6 ps of setup and +6.2, +10.9 and +4.2 ps of
hold, each timed alone without input drivers.

Not checked here: sign-off timing with its own extraction, IR drop, DRC and
LVS (bank-signoff-1).
