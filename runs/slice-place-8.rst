slice-place-8 to slice-place-12: the restructured top and its fenced strips
===========================================================================

The top was synthesized again from the restructured RTL (``make
synth-slice``: 51,053 cells, 17,940 flops, 8,292.8 um2 of cells) and placed
with ``make place-slice`` on the bank-place-7 abstract. Timing is the
placement estimate at SS with ideal clocks, scan flops and clock gates in.
Congestion is the router's trial route of the placement.

Diagnosis
---------

slice-place-8, the flow as it stood, missed by 339 ps. Every failing path
ran from an upstream pin to its input register, and the register stood in
the spine, 338 um from its pin:

::

   -339.4 up0_req_mask[26] pin (103.3, 504.2) -> g_port[0].u_port.first_mask[26] (251.8, 314.8)
   -192.1 u_mem_port.active -> u_status_sync.u_active_sync.stage1 (8 ps allowed)

The scan swap rebuilds every flop as a new instance, and the new instance
was in no group, so no port or channel register had ever been held in its
strip. The earlier records' strip figures rest on fences that held only the
gates around the registers. The second path is the fabric side's new
synchronizer of ``mem_active``, which the constraints did not yet bound like
the other first stages.

Changes, each judged from the run before:

1. The swapped flop joins the group of the flop it replaces (slice-place-9).
   The registers now sit at their pins, and the wires between the strip and
   the spine show what they cost: repair buffered them along routes over
   the banks, and legalization split each chain between the two bank edges,
   so one wire crossed a bank up to five times (-1,081 ps).
2. The strips also take the gates that only feed them (the output
   register's multiplexer) or only listen to them (the head multiplexer),
   and new buffers that repair puts in a strip join it (slice-place-10). The
   join also caught 584 spine gates that global placement had left inside
   the fence, so the arbiters were split between strip and spine.
3. The placement is legalized right after global placement, so that no
   spine gate is left in a fence, and only buffers that repair added join a
   strip (slice-place-11).
4. Fences that admit other cells were tried (slice-place-12). The legalizer
   treats them as exclusive all the same, and the result was worse.

=============== ============== ============== =============== ==================
run             WNS (ps)       TNS (ps)       die over 100%   tracks over 115%
=============== ============== ============== =============== ==================
slice-place-8   -339.2         -2,031         6%              5,933
slice-place-9   -1,081.1       -1,027,525     37%             1,021,326
slice-place-10  -881.5         -587,141       11%             32,526
slice-place-11  -814.0         -228,514       26%             126,900
slice-place-12  -969.0         -781,296       26%             176,248
=============== ============== ============== =============== ==================

The bank crossings themselves are taken up in slice-place-13.

Strip height
------------

The north strip holds the 4,920 port flops (1,793 um2 as SDFHx1, 0.3645 um2
each) and, with their multiplexers, inverters, port buffers and repair
buffers, 2,887 um2 in slice-place-14. Each port's 614 pins span 118 um at
four M5 tracks, so a port's share of 722 um2 at 65% density needs 9.4 um of
height over its span. The strip's 10.8 um (40 rows) gives 57%, which leaves
room for the clock tree's buffers. The south strip holds 542 um2 over the
228 um of the memory pins, which is 44% of its 5.4 um and needs 3.7 um at
65%. Neither strip grows.

Not checked: clock tree and routing. The figures rest on the placed bank's
abstract, so they are estimates.
