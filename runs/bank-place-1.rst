bank-place-1: first placement of the bank
=========================================

The first synthesized bank (27,021 cells, 8,753 flops) was taken through
``make place-bank`` to detailed placement, with the floorplan of the
specification (Gorget-L2S specification, Bank floorplan). Timing is the
placement estimate at SS, with ideal clocks.

Findings
--------

The stitch stage found 8,809 scan flops on ``core_clk`` (after the swap)
against 8 chains of at most 700, which is 5,600:

::

   error: 8809 flops on core_clk need more than the 8 chains of at most 700 that the ports allow
   chain   0: 1101 flops on core_clk, scan_in[0] to scan_out[0]

The chains were stitched at 1,101 flops so that placement could go on, and
the floorplan check failed on all eight. The interface was then widened to
16 chains a bank (bank-place-2).

The first picture showed the high-data pins 26 um west of their channels.
The pin script centred each section on every instance that matched its
pattern, so the unplaced standard cells inside the channel modules, still at
the origin, pulled the centre west. It now centres on placed instances only,
which are the macros at that stage.

============================ ================== ==================
pin section                  before (um)        after (um)
============================ ================== ==================
low data                     15.4 to 69.1       36.3 to 89.9
control                      103.5 to 127.7     103.5 to 127.7
high data                    127.8 to 181.5     153.8 to 207.4
============================ ================== ==================

============================ ========== ==========
figure                       before     after
============================ ========== ==========
WNS (ps)                     116.8      110.4
TNS (ps)                     0          0
placed utilization           48.29%     48.34%
============================ ========== ==========

Not checked: clock tree, routing and sign-off timing.
