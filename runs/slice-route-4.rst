slice-route-4: the top with delay cells for hold, cells held in place and BUFx24 crossings
==========================================================================================

The top was rebuilt from synthesis on the signed-off bank (bank-signoff-4,
whose layout and views a rebuild of this session repeated byte for byte)
with ``make synth-slice slice-9_repair``, then the backend stages with
``make -o views-bank slice-13_grt`` and ``gds-slice`` (4 threads a stage, 8
for routing). The trials below ran from copies of the stage databases in
build folders of their own. Figures are the router's unless the sign-off
is named.

Changes against slice-route-2
-----------------------------

* Constraints: the banks' arcs take the common 5% derate in place of 10%.
* Repair stage: crossing launch buffers BUFx24 in place of BUFx6f.
* Clock tree stage: hold repair may use the HB1 to HB4 delay cells (RVT),
  which stay barred for every other repair.
* Clock tree and global route stages: setup repair sizes and buffers but
  moves no placed cell.
* ECO stage: its slew check reads wires extracted into the timer; after
  the slew round a setup round runs in the functional constraints.
* Finish: decap cells DECAPx10 to DECAPx1 ahead of the fill cells.

Hold before repair
------------------

A copy of the clock tree stage stopped before hold repair (build folder
``varH``) listed every shift-mode endpoint that misses hold:

================================= ======= ======= ===============
endpoint                          SS      FF      worst
================================= ======= ======= ===============
D of a register from an input     1,701   1,706   -66.8 ps at SS
SI of the next flop in a chain    10      958     -63.5 ps at FF
D of a register from a register   0       7       -4.2 ps at FF
================================= ======= ======= ===============

The worst path runs from ``up2_req_mask[12]`` through its input buffer
(27 ps) to ``g_port[2].u_port.first_mask[12]``. The input's minimum delay of
0 counts from the registers' mean clock arrival, which the early derate puts
at 430.1 ps; the register's own clock comes through the port's clock gate at
509.2 ps with the late derate, 21 ps after the mean before derating. The
hold check then adds 8 ps of uncertainty and 9.4 ps of hold time. The cause
is therefore the 5% derate on each side of a 465 ps insertion, about 46 ps
with no common path to credit at a port, plus the gated branch's lateness.
It is the same at every port bit, so each needs about 60 ps of delay. In
slice-route-2 that took chains of BUFx2 (14,407 hold buffers in shift mode).
With the delay cells freed for hold alone, one or two HB cells serve a bit.

Trials of the clock tree stage
------------------------------

=========================================== ============ ============= ==========
trial                                       hold cells   func setup    after the
                                            (shift)      after shift   tree
                                                         hold repair
=========================================== ============ ============= ==========
C: buffers only, as slice-route-2           16,721       -2,624.0 ps   -56.4 ps,
                                                                       hold 0.0
A: buffers, crossing buffers FIRM           13,376       -1,417.4 ps   +3.3 ps
B: delay cells                              7,663        -42.7 ps      +15.2 ps
B with crossing buffers FIRM during hold    7,535        -1,547.3 ps   -58.9 ps
B with setup repair holding cells in place  7,663        -42.7 ps      +11.8 ps
(the committed flow)
=========================================== ============ ============= ==========

Holding the crossing buffers FIRM through hold repair made the repair push
other cells aside, far across the die. In trial B, 357 cells moved over
100 um in the stage, among them strip logic and 146 landing buffers that
moved over 20 um, some across a bank into the spine
(``cross_land10756`` from y = 4.3 um to 181.4 um): setup repair moves
cells along late paths, and with the fences opened for the tree nothing held
them in their strips. With setup repair holding placed cells, 4 cells
moved over 100 um (clock gates that the tree builder placed anew).

Stages of the committed flow
----------------------------

====================== =====================================================
stage                  result
====================== =====================================================
clock tree (12_cts)    insertion 490.5 ps, skew 44.3 ps at SS; 351.4 and
                       45.5 ps at FF. 7,663 hold cells in shift mode,
                       515 in the functional mode. After the tree: setup
                       +11.8 ps, hold +8.1 ps. 485 s.
global route (13_grt)  setup -76.0 ps on the first routes, +6.7 ps after
                       repair, hold +9.0 ps; 261 gcell edges over the
                       adjusted capacity, all with free tracks. Repair added
                       4,997 buffers and 4,661 hold cells.
detailed route         152 markers after 23 minutes (slice-route-2: 214
(14_route)             after 10 minutes)
ECO (14_fix)           121 markers after mending in place, 0 after routing
                       80 nets again; 15 pins over the slew limit on
                       extracted wires, repaired; setup -25.5 ps on extracted
                       wires, +12.2 ps after its setup round
finish (15_finish)     setup +11.8 ps, hold +7.1 ps, 0 markers, 0 pins over
                       the slew limit; 184,780 decap cells, none next to a
                       marker
====================== =====================================================

The committed flow's finishing stage was run in the trial folder ``varF``
(the ECO and finishing stages on this run's detailed route). The main build
folder holds the same layout without the ECO stage's setup round: there the
router's final setup read -25.9 ps, on one path from ``u_bank1/scan_out[1]``
to ``scan_out[17]`` (530 ps of the bank's clock to output, then 350 um of
repeaters to the west edge, against the 350 ps output budget of the scan
ports in the functional mode).

Cells by kind (``scripts/cell_kinds.py``), from 50,358 synthesized cells:

==================== ========== ========== ========== ==========
kind                 placed     tree       groute     routed
==================== ========== ========== ========== ==========
logic                32,608     32,608     32,608     32,608
flops                17,941     17,941     17,941     17,941
taps                 8,539      8,539      8,539      8,539
clock tree           0          757        757        757
hold                 0          8,178      12,839     12,839
repair               12,424     12,427     17,424     17,600
crossing             7,960      7,960      7,960      7,960
port buffers         3,365      3,365      3,365      3,365
**placed cells**     82,837     91,775     101,433    101,609
fill and decap       0          0          0          406,534
==================== ========== ========== ========== ==========

slice-route-2 had 15,080 hold cells (14,407 in shift mode, 673 after);
this run has 12,839. The global route stage's hold repair adds 4,661 of
them at 272 endpoints that miss and many that fall under the 8 ps margin. A
trial with the delay cells freed there too (``varG``) added 4,921 and lost
16 ps of setup, so it was not taken.

Sign-off on the main build folder
---------------------------------

``signoff run signoff/l2s_slice.toml --only slack,electrical`` on the main
build folder's layout (without the ECO stage's setup round):

* slack: PASS, setup +6.6 ps, hold +3.2 ps.
* electrical: 9 pins over the 320 ps slew limit at SS (5 at TT and FF),
  all landing pins of crossings, 321 to 351 ps (``cross_land5318/A``).
  slice-signoff-2 had 41, worst 502 ps. The two detoured spine nets of
  slice-signoff-2 are gone.

The router's extraction reads these slews about 15% lower than the
sign-off's (``cross_land10690/A`` 292 ps against 345 ps).

Fourth try at the crossing slews: a wide top-layer rule
-------------------------------------------------------

The five crossings whose landing slew read over 250 ps in the router's
extraction got a non-default rule of 0.16 um on M7 (the next width that
the technology allows after 0.032 um) and were routed again (trial
``varN``). No wide track was free beside them over a bank: the router took
``cross_wire7954`` down the channel between the banks on M4 to M6, and its
landing slew rose from 281 to 309 ps. The rule was not taken.

Outcome
-------

The slew misses fell from 41 pins to 9, each a crossing's landing pin within
10% of the limit, and the crossing wires themselves now set the slew. They
stay in ``signoff/pending``. The launch buffer is the largest in the
library, no cell may stand over a bank, and a wide wire finds no room among
the crossings' tracks. The remedies left change the floorplan: repeaters
inside the bank partition as feedthroughs, or fewer crossings over each
bank.
