bank-place-5 and slice-place-5: the flow on the team's netlists and SDC
=======================================================================

Both levels were placed with ``make place-bank check-floorplan-bank
place-slice check-floorplan-slice`` on the synthesis outputs in build/ and
the committed constraints, with no file of the flow's own standing in.

Bank
----

The bank (27,863 cells, 8,893 flops) places at +50.1 ps WNS, 0 TNS and
+34.6 ps hold, with 16 chains of 555 or 556 flops. The worst paths are
table logic into the replay buffer and the resource credits (+57.5 ps from
``b1_line[31]`` to ``u_replay.entry_retry[1]``). The trial route finds the
bank routable, with its worst spot at the state macro's pins asking 115%.
The floorplan check fails on the one item that bank-place-2 found:

::

   FAIL  placed utilization within the band that leaves room for the tree and repair: 48.82%, band 38.0 to 46.0%

Top
---

The top misses by 1,339.6 ps, with -55.7 ns TNS. 25 of the 46 failing
registers and ports are reached from the core reset synchronizer's
asynchronous output ``u_core_reset.meta``, which gates the port outputs and
the port control registers at once on assertion. It is one net from the
west edge across the whole die:

::

   -1340 ahb_hrdata <- u_core_reset.meta output_delay
   -543 up3_rsp_valid <- u_core_reset.meta output_delay
   -497 g_port[3].u_port.count <- u_core_reset.meta setup

The path to ``ahb_hrdata`` also crosses from ``core_clk`` to the fabric
clock. The other misses are the port data inputs into the skid registers
(-215 ps) and the banks' response and buffer-ready paths through the
crossbar arbiters (-184 ps). The trial route puts 7% of the die over 100%,
with 8,712 tracks over 115%.

Not checked: clock tree and routing. The top's figures rest on the placed
bank's abstract and its one timing view, so they are estimates.
