slice-place-13 to slice-place-18: bank crossings and a routable top
===================================================================

These runs follow slice-place-8 on the same netlist (51,053 cells from
synthesis) and the same bank abstract. Timing is the placement estimate at
SS with ideal clocks. Congestion is the router's trial route of the
placement.

Bank crossings
--------------

No cell may stand over a bank, and over a bank only M7 is free, so every
wire between a strip and the spine runs unbuffered on M7 across a bank. With
the platform's M7 values (0.01253 kOhm/um, 0.1470 fF/um) a crossing of
175.2 um (the bank's 170.37 um, both keep-outs and a row at each end) has
2.20 kOhm and 25.8 fF, so the wire alone adds 21 ps to the 50% point. The
placement estimate of a crossing between a BUFx6f and a BUFx2 comes to 60
to 75 ps in all, with a slew of 95 to 105 ps at the far end. A path from a
port register in the strip to a crossbar register at the far bank's pins
(one crossing, up to 400 um across the spine, an AND-OR select) fits the
1,141 ps that remain after the uncertainty, and so does the head-to-grant
handshake, which crosses twice. A register arrangement therefore meets the
crossings, as long as each crossing is one straight wire.

The flow did not give that. slice-place-13 gave every net between a strip
and the spine a buffer at each bank edge, one above the other, with the wire
between them kept out of repair. It also estimated the top's signal wires on
the layers that its long wires take (M4 and M6 across, M7 up and down), from
the platform's values, in place of the platform's mixed signal value, which
is weighted to the thin layers and made a crossing three times as slow as
M7. That met timing (+66.2 ps), but a global route showed nets crossing a
bank three times: timing-driven global placement had kept 19,639 buffers,
whose chains ran back and forth between the strip and the spine, and each
of their crossings got its own pair. slice-place-14 removes those buffers
before the crossings are made (3,973 crossings instead of 4,875). Its worst
path is the HITS counter's carry chain (-6.3 ps).

Routability
-----------

The spine's logic gathered in one cluster west of the centre (the crossbar
registers of all four banks, their arbiters and the arrival buffers), with
the east half of the spine nearly empty, and the trial route found 6% of the
die over 100%. A lower density target (0.45, slice-place-15) spread it
little and left the writeback buffer's pins without access. Routability-
driven global placement (slice-place-16) spreads the cluster, and the trial
route finds the top routable:

::

   The design will route. The tightest area, (217.7, 320.3) (220.0, 322.6) um, asks for 125%
   of what detailed routing fills with ease; 3% of the die asks for over 100%, and what passes
   115% adds up to 778 tracks

=============== ============== ============== =============== ================== ========
run             WNS (ps)       TNS (ps)       die over 100%   tracks over 115%   routable
=============== ============== ============== =============== ================== ========
slice-place-8   -339.2         -2,031         6%              5,933              no
slice-place-13  +66.2          0              12%             24,174             no
slice-place-14  -6.3           -6.3           6%              8,578              no
slice-place-15  +25.6          0              (no pin access) (no pin access)    no
slice-place-16  +70.9          0              3%              778                yes
slice-place-18  +85.1          0              3%              2,587              yes
=============== ============== ============== =============== ================== ========

Spine height
------------

Outside the strips the top holds 8,866 um2 of cells (slice-place-14). The
spine offers 69,430 um2 (143.1 x 512.0 um less the eight buffer macros and
their keep-outs), so it is 12.8% full, and at 65% its cells would need 25.7
um. The height comes from the central cut instead: about 2,500 wires on M4
(20.8 tracks per um) and M6 (15.6 tracks per um) need 98 um at 70% use, and
143.1 um gives 48%. The global route of slice-place-16 uses 30% of M4 and
31% of M6 and finds its tightest spots at the north banks' pin edge, not at
the cut. The spine does not grow.

Cross-check on global routes
----------------------------

A global route of each placement (``global_route -allow_congestion``, then
``estimate_parasitics -global_routing``) was run outside the flow:

=============== ================ ================= ===================
run             WNS (ps)         TNS (ps)          overflow (tracks)
=============== ================ ================= ===================
slice-place-13  -548.1           -35,280           29
slice-place-14  -361.3           -80,905           53
slice-place-16  -84.9            -3,311            8
slice-place-18  -28.0            -65.9             8
=============== ================ ================= ===================

On global routes slice-place-16 missed by 84.9 ps, 26 ps more than the 59 ps
allowed. Every worst path ran from a port's head (``first_addr``,
``first_opcode``) through one crossing to a request crossbar's arbiter and
then through the grant's select tree, which fans out to 345 AND-OR gates
along the bank's pins (about 350 ps of buffers), into the crossbar
register. On these routes a crossing cost 290 to 380 ps, not the 60 to 75
ps of a straight M7 wire: the router ran the crossing nets along the strip
or the spine to a free M7 column (one had 119 fF of wire, about 800 um),
because the via stacks down to the landing buffers meet the bank pins'
escapes at the north banks' pin edge, the tightest spot of the die.

Landing depth
-------------

The crossings then landed 5.4 um (slice-place-17) and 10.8 um
(slice-place-18) inside the spine instead of at its edge. Both cut the
detours, and slice-place-18 keeps the trial route's verdict:

=============== ============ ============ ================ ==================
run             placed WNS   routable     global-route WNS global-route TNS
=============== ============ ============ ================ ==================
slice-place-16  +70.9 ps     yes          -84.9 ps         -3,311 ps
slice-place-17  +42.9 ps     no (pins)    -6.2 ps          -9.5 ps
slice-place-18  +85.1 ps     yes          -28.0 ps         -65.9 ps
=============== ============ ============ ================ ==================

The trial route of slice-place-17 (and of slice-place-15) stopped on pin
access, not on congestion: it found no access point on any pin of the eight
128x64 buffer macros (``DRT-0073``), whose places and grid are the same in
every run. That stays unexplained.

slice-place-18 is the flow's result. It places 86,277 cells (12,377 um2,
2.2% SLVT) at 73.24% utilization with the banks, with +19.1 ps hold and
3,985 crossings, and ``make check-floorplan-slice`` passes (32 chains of at
most 572 flops). Its trial route finds it routable (tightest 128% at
(103.7, 321.5) um, 3% of the die over 100%, 2,587 tracks over 115%). Its
worst placed paths are the bank scan outputs to the west pins (+85.0 ps),
the HITS counter's carry chain (+93.0 ps) and the fill credit logic (+100.1
ps). The core reset tree has 203 ps of slack. The layout picture is ``make
picture-slice``. On global routes its worst paths are the bank scan
outputs of bank 1 to the west scan pins (-28.0 ps, about 500 um after the
bank's own 340 ps to its pin), then the port heads into the request
crossbars. Its tightest spot on the global route asks 160% at
(125.4, 321.5) um, the north banks' pin edge, with 3.8% of the die over
100%.

Open
----

- The bank pins stand at two M5 tracks, so their wires crowd the north
  banks' pin edge, the tightest spot of every run. Pins at three or four
  tracks would spread them over the bank's width.
- The request crossbar computes its grant from the port heads after the
  crossing, and the grant then drives all 345 select inputs. Four copies of
  the grant, one per quarter of the pin edge, or a head request that the
  port registers directly, would take most of the select tree off this
  path.
- The trial route's pin access verdict on the buffer macros changes from
  one placement to the next (slice-place-15 and slice-place-17).
- The global-route timing above comes from a route outside the flow; the
  flow itself reports only the placement estimate and the trial route.
- Not checked: clock tree, detailed routing and sign-off timing. The figures
  rest on the placed bank's abstract, so they are estimates.
