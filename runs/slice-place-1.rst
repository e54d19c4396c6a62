slice-place-1 and slice-place-2: the top on the placed bank
===========================================================

The top (39,501 cells from synthesis, 12,929 flops) was placed with
``make place-slice`` on the abstract and timing model of the placed bank
(bank-place-2). The netlist was synthesized from the committed RTL. Its
functional SDC still constrained the scan ports of 64 chains, so the run used
a copy under build/ with the interface's 96 chains (64 to 94 on
``core_clk``, 95 on ``fabric_clk``). Timing is the placement estimate at SS
with ideal clocks. The congestion figures come from the router's trial
route of the placement.

Diagnosis
---------

In slice-place-1 the upstream pins sat at two M5 tracks, 1,232 of them in
118 um over each north bank. The trial route asked 180% of the routable
tracks at the worst spot, with 23% of the die over 100%. A global route
of that placement put 8,808 of its 10,246 crowded gcells over banks 0 and 1,
6,300 of them with horizontal demand where the banks leave no horizontal
layer:

::

   ('bank0/1', 'Horizontal', capacity 0)  6300
   ('bank0/1', 'Vertical', capacity 9)    1557

The placement showed why: 3,969 of the 4,944 port registers stood in the
spine, not in the north strip, so the wires from the pins to them ran
diagonally over the bank. The worst setup path (-424 ps) ran from a bank's
``rsp_port`` through the response crossbar's select, which fans out to 256
data multiplexers.

Changes, each judged from the reports of the one before:

1. The port and memory registers were held in the strips by fenced
   regions. Fencing the named registers alone left their unnamed logic
   outside, and legalization threw it out of the strips into the spine
   (up to 186 um), which gave -696 ps.
2. The upstream pins were spread to four M5 tracks, so each pair of ports
   spans its bank's width, and the memory pins to seven tracks. This cut the
   overflow from 253,000 to 17,900 tracks.
3. The fences took in the unnamed logic that talks only to the strip's
   registers and ports (6,008 cells north, 1,061 south) and keep other cells
   out.

============================== =========== =========== =============== ==================
placement                      WNS (ps)    TNS (ps)    die over 100%   tracks over 115%
============================== =========== =========== =============== ==================
slice-place-1                  -424.0      -3,345      23%             147,112
named registers fenced         -695.9      -14,058     24%             252,833
and pins spread                -748.4      -8,423      7%              17,922
pins spread, no fence          -106.7      -816        15%             60,429
slice-place-2 (grown fences)   -130.5      -1,657      7%              10,004
============================== =========== =========== =============== ==================

A further try that added the repair's new buffers inside the strips to the
fences made WNS -451.5 ps and 13% of the die crowded, and was taken back.

Open
----

The top is not yet routable by the estimate: the tightest spot, at the
central cut on the spine's north edge, asks 131%. The worst paths of
slice-place-2 are the synchronized reset's gating of the port outputs
(``u_core_reset.meta`` to ``up3_req_ready``, one net across the whole
north edge), the port inputs into the skid registers, and the response
crossbar's select. Not checked: clock tree, routing and sign-off timing.
The bank's abstract is from placement, so the top's figures are estimates.
