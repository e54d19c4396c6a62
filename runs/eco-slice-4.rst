eco-slice-4: ECO 2 on the base of make-signoff-3, read behind the crossings' landing buffers
============================================================================================

make-signoff-3 built the ECO top on its new base, and that ECO top was not
fit to sign off: the router read setup -57.3 ps (TNS -3,286.6 ps), 154 cells
added and 40 moved against the goal of 150, and the own check
``wire-slew-eco`` found 5 pins over the slew limit in shift mode, up to
466.7 ps at ``rebuffer46736/A``.

Cause
-----

The cone copier (``flow/eco_cones.py``) takes, for each input of a patched
cone, a routed net that carries the same function, and it leaves out the
nets that the layout holds (``ecoslice_HELD`` in ``mk/eco_layout.mk``). That
pattern was ``cross_*``: the crossings' wires over the banks
(``cross_wire*``), but also their landing nets (``cross_land*``), which lie
in a strip or the spine. On the new base, the copier gave one input of
``eco2_cell111``, a new AND5x1 in the spine, the net ``_024564_``, which
lies ahead of a crossing in the south strip. The patch's repair buffered it
from the strip's AND3x1 across bank 2 to a new buffer in the spine
(2.9 kOhm, 28 fF), and the repair around it grew. On release 1.1's base the
patch had come out otherwise (``eco2_cell111`` was an inverter there, on a
net in the spine), so the pattern had not shown.

Change
------

``ecoslice_HELD`` names the crossings' wires alone (``cross_wire*``), commit
a2fb089. The patch may read a crossing's landing net, which is routed again
with its new load as any touched net is; no wire over a bank changes.

Build and checks
----------------

``make eco-slice`` in a working copy of a2fb089 whose ``build/`` held
make-signoff-3's base and ECO bank (the bank's ECO stages re-ran to the same
DEF, byte for byte), 06:30 to 06:40 UTC on 2026-12-25, then the own checks
that read the layout alone:

======================== ===================================================
figure                   value
======================== ===================================================
patch                    97 new cells (6 registers), 53 routed nets reused,
                         3 cells swept (make-signoff-3: 105 new cells)
router                   106 cells added, 6 moved (make-signoff-3: 154 and
                         40); 0 routing markers; setup +32.1 ps, hold
                         +6.9 ps at the router's SS
ECO 2's status path      the changed endpoints: setup +868.4 ps before the
                         patch, +259.2 ps after; hold +46.8 ps before,
                         +23.1 ps after (router)
equivalence              the routed ECO netlist equal to the patched RTL
                         (``make equiv-slice-eco``, exit 0)
supply wiring            123,296 VDD and 124,180 VSS wires and vias as in
                         the base (``make supply-slice-eco``)
scan                     96 chains shift (``make scan-slice-eco``); the six
                         new flops in chains 72 (572 flops), 78 (573), 95
                         (218 to 220) and 64 (572)
SLVT, channel            2.43% of 245,599 cells; 4.644 um
wire-slew-eco            pass: worst 246.7 ps at SS on the flow's extraction
                         (make-signoff-3's ECO top: 466.7 ps)
======================== ===================================================

Sign-off
--------

``SIGNOFF_RECORD=--record make signoff-slice-eco`` in a clone of a2fb089
whose ``build/`` held the layouts above and make-signoff-3's ECO bank
sign-off, 07:08 to 08:17 UTC on 2026-12-25, while no other top sign-off ran:

::

   SIGNOFF OPEN l2s_slice_eco (not signed off): 29 passed; open: electrical;
   not applicable: antenna, rebuilt, faults, record

- electrical: the base's one crossing landing pin alone,
  ``cross_land6742/A`` at 346.0 ps at SS (338.5 ps at TT, 335.0 ps at FF,
  in both modes), listed in ``signoff/pending``; ``port_buffers`` passes.
- slack: setup +34.7 ps, hold +7.6 ps (``setup_slack_ns`` 0.034724,
  ``hold_slack_ns`` 0.007572).
- goals: ``eco_cells_changed`` 112 (at most 150), and the bench and die
  goals.
- frozen: clock tree, pins, pin order, outline, V7, M8, V8 and M9 with 0
  changes.
- clocks: core port skew 46.96 ps at SS (at most 58.8), clock slew 47.7 ps
  at TT (at most 60).
- every other group passes: lock, size, structure, placement, crossings,
  design, equiv, grid, bench (15 runs with the ECO cases), rtl, coverage,
  parasitics, corners, macros, gatesim, power, LVS, IR, routing,
  exceptions, constrained, sdc, mutants, DRC, levels. ``record`` wrote the
  ECO top's figures to ``runs/signoff.csv``.

Then the ECO's own checks that read the sign-off, in the same clone:

======================== ===================================================
check                    result
======================== ===================================================
flat timing              setup +16.1 ps at SS, hold +6.5 ps at FF, func and
(make flat-timing-eco)   shift
insertion and skew       480.7 ps, skew 99.8 ps over 53,355 sinks (the six
(make                    new flops among the top's 17,723); the same as the
clock-insertion-eco)     base's, 0.2 ps inside the limit
IR sum (make ir-sum-eco) VDD 0.343 + 2.081 = 2.423 %, VSS 0.317 + 2.046 =
                         2.363 % (at most 3.0 %)
======================== ===================================================

The ECO's hand-off views were made from this run's top and make-signoff-3's
ECO bank (``make handoff-eco HANDOFF_eco_BUILD= HANDOFF_eco_bank_RUN=make-signoff-3
HANDOFF_eco_slice_RUN=eco-slice-4``): ``runs/handoff-eco.rst``.

The ECO revision is therefore as far as the base: the ECO bank signed off,
the ECO top open on the base's one crossing pin alone. No ``--release`` run
was made of this commit.
