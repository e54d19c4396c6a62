slice-place-21: the top within the frozen outline
=================================================

The top of make-signoff-4 was 506.52 um tall, 2.16 um more than the outline
frozen at RTL freeze (516.348 x 504.36 um), because its south strip was
7.56 um deep (slice-place-20). This run looked for the 2.16 um, laid out the
RTL of commit 242d0f0 (the memory-side port's probe hold by request), and
gave the layout that make-signoff-5 judges. Every trial below started from
the same bank (make-signoff-4's, byte for byte) and, except the first, from
the same top netlist (242d0f0). Each was judged at the tree stage and the
global route first, and routed only when the global route left no more than
a few overflowed gcell edges.

Crossing buffers held at the tree stage
---------------------------------------

The clock tree stage's repairs had moved 617 (spine 140.94 um) and 751
(south strip 5.4 um) of the south crossings' buffers across the south banks
(slice-place-20). They moved in the repairs, not in the stage's legalization:
its last ``detailed_placement`` moved nothing, and the landing buffers that
left the strip came back resized, at the spine's edge row, in the same
columns. A trial version of ``flow/12_cts.tcl`` held every crossing buffer
that the repair stage left placed (those of the south crossings; the north
ones are fixed there) firm through the tree and its repairs, and set them
placed again at the stage's end. The flow now holds them through the shift
mode's hold repair alone (see State of the flow).

================================ ================= =================
tree stage, spine 140.94 um,     buffers placed    buffers held firm
south strip 7.56 um, RTL of
c1dcc6e
================================ ================= =================
crossing buffers moved over      617               0 of 2,964
10 um
functional setup after the       -184.8 ps         -1.7 ps
shift mode's hold repair
setup and hold after the tree    +8.2, +8.0 ps     +3.8, +8.0 ps
================================ ================= =================

The trials
----------

The trials spine, 5.4, north, rows 1 and rows 2 held the crossing buffers at
the tree stage; 7.56 and rows 3 ran the flow's own tree stage.

=========== ============================ ====================================================
trial       floorplan (die height)       result
=========== ============================ ====================================================
spine       spine 140.94 um, south strip after the tree +4.3 ps, global route overflow 4,
            7.56 um (504.36 um)          after its repair -16.1 ps; the routed layout's ECO
                                         stage moved 1,111 crossing buffers under their runs
                                         and routed 2,256 nets again with an overflow of 402
                                         (horizontal, in the spine's bottom rows at x = 207
                                         to 302 um), and detailed routing stayed at 1,704
                                         violations (1,700 M7 shorts between crossing wires
                                         over the south banks) for 19 iterations: stopped.
                                         The same floorplan on c1dcc6e's RTL stayed at 1,360
                                         M7 shorts.
5.4         spine 143.1 um, south strip  after the tree +12.2 ps; global route overflow 182
            5.4 um as in release 1.3     tracks on 182 gcell edges, in the south strip at
            (504.36 um)                  x = 340 to 380 um: stopped before detailed routing
north       spine 143.1 um, south strip  the repair stage's legalization failed: 914 sites
            7.56 um, north strip 8.64 um short in the north strip
            (504.36 um)
7.56        make-signoff-4's floorplan,  after the tree +19.3 ps, overflow 3, after its
            without the held buffers     repair -21.1 ps; routed, the ECO stage moved 1,040
            (506.52 um)                  buffers and repaired 20 pins over the slew limit;
                                         setup +12.3 ps, hold +7.5 ps, 0 markers. Kept as
                                         the fallback, which fails the die area goal; its
                                         own slew check on the flow's extraction (make
                                         wire-slew) then read 405.4 ps at
                                         ``load_slew13661/A`` (func, SS) against 320 ps, and
                                         its sign-off was stopped after 20 minutes when rows
                                         3 had routed
rows 1      spine 143.1 um, south strip  after the tree +59.6 ps, overflow 4, after its
            5.4 um with its rows up to   repair +1.5 ps; routed, the ECO stage moved 139
            the south banks (504.36 um)  buffers; setup +23.2 ps on extracted wires, no pin
                                         over the slew limit, 0 wiring faults, but 4 router
                                         shorts: the VSS rails on M1 and M2 of the last row
                                         lay half inside the banks' abstract, which blocks
                                         M1 and M2 up to its edge
rows 2      as rows 1, the rows one row  after the tree +5.5 ps, overflow 4, after its
            short of the banks           repair -5.9 ps; routed, the ECO stage moved 198
            (504.36 um)                  buffers, and detailed routing stayed at about 1,367
                                         violations (1,363 M7 shorts between crossing wires
                                         at the south banks' edge, y = 7.4 to 8.0 um) for 16
                                         iterations: stopped
rows 3      as rows 2, without the held  after the tree +8.0 ps, overflow 9, after its
            buffers (504.36 um)          repair +17.8 ps; routed, the ECO stage moved 163
                                         buffers, setup +42.0 ps, hold +9.5 ps, 0 markers,
                                         no pin over the slew limit; own checks passed (scan,
                                         SLVT, channel, wire slew 277.4 ps). Its sign-off
                                         (commit c0d4d11) failed the static IR drop: 19.355%
                                         VDD at ``cross_launch11481`` (122.904, 6.75) um and
                                         18.986% VSS, against 2.5%. The grid's M5 straps in
                                         the strip stopped at 5.96 and 6.23 um, so the rails
                                         of the four rows above had no strap: the supply grid
                                         cuts the core straps by a bank's halo in the bank's
                                         own frame, where the mirrored south banks' halo
                                         toward the strip is at their top. Stopped after
                                         22 minutes
rows 4      as rows 3, the south banks   the grid change moved the placement (71,353 of
            with no supply-grid halo in  80,706 cells stand elsewhere after 7_place); the
            y (504.36 um)                tree stage moved 414 crossing buffers across the
                                         south banks, and functional setup fell to -223.1 ps
                                         across the shift mode's hold repair: stopped in
                                         routing. The same with both hold repairs barred
                                         from moving cells and from placing the die again
                                         (the setup repair already is) gave the same figures
                                         and the same 414 moves
rows 4,     rows 4 with the crossing     no crossing buffer moved; after the tree +35.8 ps,
held        buffers held firm through    overflow 8, after its repair -6.0 ps; the ECO
            the tree stage               stage's detailed routing stayed at 1,056 violations
                                         for 16 iterations: stopped
rows 4,     rows 4 with the crossing     see Result
held in     buffers held firm through
the shift   the shift mode's hold repair
repair      alone
=========== ============================ ====================================================

Of the trials that held the crossing buffers through the whole tree stage
and reached detailed routing (spine, twice, rows 1, rows 2 and rows 4
held), all but rows 1 ended in the ECO stage's detailed routing with some
1,000 to 1,700 M7 shorts between crossing wires; the trials without the hold
that kept their crossing buffers in the strip routed. The run did not find
why. Rows 3 moved no crossing buffer more
than 10 um at the tree stage (397 moved less), so the 19 rows of its strip
leave the repairs room.

The south strip's rows
----------------------

The row cut keeps a 2.16 um halo on every side of every macro, so the south
strip of 7.56 um had only 5.4 um of rows, and the 5.4 um strip of release
1.3 only 3.24 um. The banks face the strip with their pinless side.
``flow/4_grid.tcl`` now lays the strip's rows across the core up to one row
short of the banks (the level's ``strip_rows_to_blocks``): 2.16 to 7.29 um,
19 rows. The south banks carry no halo of their own, the supply grid gets
their halos side by side (none toward the strip), the tap stage cuts no rows
in y again, and the row cut drops the slivers of under 1 um in the gaps
between the banks, which touched the banks' halos. The bank's own stages
take none of this and gave the same DEF.

Result
------

The layout taken is the last trial's, routed again with the ECO stage of
commit 8cfa31a, which parts crossings that share a track (see Parting the
crossings). Before it, rows 3 routed clean in the frozen outline, and its
sign-off passed every group that it reached before the IR drop (lock, size, structure, placement, design, equiv,
crossings, coverage, rtl, bench, grid, macros, gatesim, parasitics,
electrical, slack with 42 of 42 items, corners, power, lvs); the grid fix
that mends its IR drop moved the placement, and no layout of the fixed grid
routed:

================================ ====================================
rows 3 (c0d4d11, RTL of 242d0f0) figure
================================ ====================================
die                              516.348 x 504.36 um
functional setup after the       -49.6 ps
shift mode's hold repair
setup and hold after the tree    +8.0 ps, +8.0 ps
crossing buffers moved over      0 (397 moved less)
10 um at the tree stage
global route overflow            9 tracks on 9 gcell edges
setup and hold after its repair  +17.8 ps, +10.0 ps
crossing buffers moved under     163 of 4,073 crossings
their runs (ECO stage)
pins over the slew limit on      0
extracted wires
routed: setup, hold              +42.0 ps, +9.5 ps
routing markers, wiring faults   0, 0
sign-off (stopped after the IR   IR drop 19.355% VDD, 18.986% VSS
group)                           (at most 2.5%); the groups above
                                 passed
================================ ====================================

The last trial, rows 4 with the crossing buffers held through the shift
mode's hold repair alone, moved no crossing buffer more than 10 um (136
moved less), with functional setup -22.6 ps after that repair, +10.8 ps
after the tree, overflow 8 and -7.7 ps after the global route's repair. Its
detailed routing left 153 violations, and its ECO stage stayed at about 350,
all between ``cross_wire5592`` and ``cross_wire10376`` on one M7 track at
x = 67.28 um over bank 0: two north crossings whose buffers the repair stage
had fixed 2.3 to 2.8 um apart routed on the same track in the routing stage
already. Stopped, and routed again below.

What the stuck trials share
---------------------------

In every trial that did not close, the ECO stage's markers were a few pairs
of crossing wires sharing one M7 track over a whole bank, some 340 markers a
pair: three pairs in rows 4 held, four in rows 2, one in the last trial.
The routing stage of the trials read for it (rows 2, rows 3, rows 4 held,
the last trial and 7.56) ended with 113 to 282 violations, and the ECO stage
closed them in rows 3 and 7.56 only. The crossings are given tracks of their
own before their buffers are legalized (``flow/9_repair.tcl``), and the
router holds each crossing to its span and 5 um of extra length, not to
its track, so two crossings whose buffers end up a few um apart can take
the same track, and the ECO stage's mending did not part them. Parting them
by moving one crossing's buffers (below) closed the last trial. Giving each
crossing its track after legalization, or routing it on its track first,
would keep such pairs from arising; it was not tried.

Parting the crossings
---------------------

The ECO stage of the routed top (``flow/14_fix.tcl``, commit 8cfa31a) now
reads the routed layout's markers first. For each pair of crossing wires
shorted on the top layer it moves the second crossing's buffers under the
nearest M7 track at least 50 tracks (3.2 um) away that no supply strap and
no other crossing's buffer on its side of the die holds, legalizes them,
routes the crossing again, and leaves it out of the step that puts buffers
under their old runs. On the last trial's routed layout:

================================ ====================================
last trial, ECO stage of 8cfa31a figure
================================ ====================================
crossing pairs parted            40 (``cross_wire5592`` moved to x =
                                 74.512 um)
crossing buffers put under       165 of 4,077 crossings
their runs
routing markers after mending    0
pins over the slew limit on      4, repaired
extracted wires
setup on extracted wires         -39.2 ps, +15.5 ps after the repair
wiring faults                    0
routed (finishing stage)         setup +15.4 ps, hold +7.8 ps
================================ ====================================

This is the layout that make-signoff-5 judges.

State of the flow
-----------------

The flow after this run keeps rows 4's grid (``flow/4_grid.tcl``: no supply
grid halo in y at the south banks), holds the crossing buffers through the
shift mode's hold repair (``flow/12_cts.tcl``) and parts crossings that
share a track in the ECO stage (``flow/14_fix.tcl``). Measured here: the M5
straps reach every rail of the strip (189 straps, vias at the rails of 6.48
to 7.29 um); 0 crossing buffers moved against 414 on the same placement;
0 routing markers where the same layout had stayed at about 350.

The ECO top on rows 3
---------------------

``make eco-slice`` on rows 3 placed and routed the ECO revision's patch: 103
new cells (6 registers), 111 cells added, 0 moved, setup +29.1 ps, hold
+9.5 ps. ``make wire-slew-eco`` then read ``eco2_cell175/A1`` at 340.3 ps at
SS in the shift mode against 320 ps: the new cell stood in the south strip
with two of its inputs and its output in the spine, behind a BUFx2 repair
buffer 185 um away. The ECO stage now repairs slew and load on extracted
wires (commit 0b7702b); again on rows 3: 113 cells added, 0 moved, setup
+41.9 ps, hold +9.5 ps, no pin over the limit, the routed netlist proven
equal to the patched RTL, the supply wiring as in the base, 96 chains
shifted. On the 7.56 trial's layout the patch builder stopped instead: "the
patch leaves 1 of 3171 endpoints that it reaches unlike the patched
netlist, for example port/scan_out[76]", after six rounds of rectification.
That layout was not taken, and the failure was not looked into further.
