bank-place-4 and slice-place-4: buffers on the ports
====================================================

Sign-off's electrical check asks for a buffer at every port that switches,
so repair now starts with one on each port of both levels. The bank gained
724 input and 663 output buffers. Its placed timing improved, because its
outputs no longer drive the pins straight from their registers:

============================== ================ ================
figure                         bank-place-3     bank-place-4
============================== ================ ================
WNS / TNS (ps)                 +74.2 / 0        +87.1 / 0
worst hold (ps)                +22.8            +41.2
placed utilization             48.34%           48.59%
cells                          36,381           37,632
============================== ================ ================

At the top, the new buffers at the north and south pins did not belong to
the strips' fenced groups, so legalization moved them out of the strips into
the spine, up to 185 um away. That gave -522 ps WNS and -361.6 ns TNS, with
41% of the die over 100% in the trial route:

::

   -522 up0_rsp_data <- g_port[0].u_port.out_data output_delay
   -419 mem_wb_data <- u_mem_port.mem_wb_data output_delay

Each port buffer placed inside a strip now joins that strip's group (2,402
of them). The worst paths then ran from ``up3_req_valid`` into the port's
control registers (-684 ps), because each port's valid and ready pins sat at
one end of its 118 um of pins. The pin order now puts each port's control
pins between the low and the high halves of its data, and the worst path
from ``up3_req_valid`` is -371.6 ps. It is still wire: three of its stages
drive 30 to 40 fF.

============================== =========== =========== =============== ==================
top placement                  WNS (ps)    TNS (ps)    die over 100%   tracks over 115%
============================== =========== =========== =============== ==================
slice-place-3                  -171.6      -2,317      7%              19,204
port buffers, not held         -522.0      -361,628    41%             n/a
port buffers held              -683.5      -10,048     8%              n/a
and control pins centred       -371.3      -6,703      7%              18,894
============================== =========== =========== =============== ==================

Open: the top misses by 371 ps at placement and is not routable by the
estimate. Not checked: clock tree and routing.
