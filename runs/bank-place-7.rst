bank-place-7 and slice-place-7: the grown bank core
===================================================

The bank core was grown to 249.372 x 166.05 um (4,618 sites, 615 rows),
with the data row lifted to the new north edge, as bank-place-2 asked. The
bank (28,118 cells from synthesis) then places inside the band that leaves
room for the clock tree and repair, and every floorplan and scan check
passes (``make check-floorplan-bank``):

============================== ================ ================
figure                         bank-place-6     bank-place-7
============================== ================ ================
core (um)                      239.382 x 159.57 249.372 x 166.05
WNS / TNS (ps)                 +74.0 / 0        +93.2 / 0
worst hold (ps)                +30.1            +36.3
placed utilization             48.82%           45.09%
trial route, worst spot        116%             117%
============================== ================ ================

The top, placed again on the new abstract, misses by 1,330.5 ps with
-50.6 ns TNS, still led by the core reset synchronizer's output gating
(slice-place-5). Its trial route puts 6% of the die over 100%, with 2,550
tracks over 115%. The floorplan check first failed on chain 92, whose last
flop in the south strip reaches ``scan_out[92]`` on the west edge through
nine repeaters; the check now follows up to 32 buffers, and passes.

Not checked: clock tree and routing. The top's figures rest on the placed
bank's abstract.
