bank-place-3 and slice-place-3: a fanout limit for the scan enable tree
=======================================================================

The scan enable of the bank drives 8,831 scan flops and clock gates. In
bank-place-2 its net was buffered only where slew and load broke a limit:
an uneven tree of 11 levels with up to 64 loads on one net. A fanout limit
on the port alone was not honoured, so repair now runs under a limit of 24
on every net, which gives ``scan_en`` a tree of 13 levels with at most 24
loads, and buffers 401 other nets.

============================== ================ ================
figure                         bank-place-2     bank-place-3
============================== ================ ================
WNS / TNS (ps)                 +74.0 / 0        +74.2 / 0
worst hold (ps)                +22.8            +22.8
placed utilization             48.31%           48.34%
largest fanout on scan_en      64               24
============================== ================ ================

The top was placed again on the new abstract (slice-place-3) and came out
at -171.6 ps WNS and -2,317 ps TNS against -130.5 and -1,657 ps, with 19,204
tracks over 115% against 10,004. The same worst paths lead (the reset's
output gating, the port inputs and the response crossbar select). The run
changed both the limit and the bank's abstract, so it does not tell their
effects apart. Not checked: clock tree and routing.
