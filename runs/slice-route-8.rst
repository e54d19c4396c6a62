slice-route-8: a buffer ahead of the earliest clock leaves of the routed top
============================================================================

Release 1.2 measures the core skew at 99.8 ps over all 53,352 sinks, 0.2 ps
inside the 100 ps limit (``make clock-insertion``, flat at SS on the
sign-off's extraction). The latest sinks are bank 3's flops at 480.7 ps. The
earliest are eight port registers of upstream ports 2 and 3 in the north
strip, at 380.9 to 384.4 ps, on two leaf nets of the top's tree:

=========================== ======= ========================================
leaf net                    sinks   registers
=========================== ======= ========================================
``clknet_leaf_38_core_clk`` 6       ``out_valid``, ``out_opcode[0]`` of port
                                    2; ``out_valid``, ``out_opcode[1:0]``,
                                    ``skid_valid`` of port 3
``clknet_leaf_37_core_clk`` 2       ``skid_valid``, ``out_opcode[1]`` of
                                    port 2
=========================== ======= ========================================

The next sinks arrive at 392.2 ps (``clknet_leaf_3__021042_``, behind port
2's output clock gate), and 612 top sinks arrive before 400 ps. The top's
flops average 428.1 ps, so these two leaves stand about 45 ps ahead of the
mean, where the rest of the top's leaves stand at most 36 ps ahead.

Bank 3's feed is the other end. Its clock pin is reached 10 ps after banks
0 and 1 and 19 ps after bank 2 (261.8 ps midway between early and late at
``macro_clock_buffer_16``, against 251.6, 252.0 and 242.6 ps), because its
branch is the longest, 283 um from the driver by the spine's middle to the
pin. Shortening that branch would move every path between bank 3 and the top
by up to 10 ps, where the early leaves carry eight registers. This run takes
the early side.

What the eight registers allow was read before the change, in flat timing
on release-1.2's data (func at SS and FF, shift at FF). The worst hold into
them is 17.9 ps at FF, the scan hop into ``g_port[3].u_port.out_opcode[1]``,
and the worst setup from them 160.8 ps at SS. A buffer of about 15 ps at SS
(about 10 ps at FF) ahead of them leaves both positive.

The step
--------

The routed layout's ECO stage (``flow/14_fix.tcl``) gains a first step. It
extracts the routed wires, times every register's clock pin at SS midway
between early and late, and takes the registers' mean. Each leaf net whose
registers arrive on average more than ``early_leaf_ps`` ahead of that mean
(``flow/l2s_slice_backend.json``) gets a BUFx12f tree buffer beside its
driver, ahead of all its sinks. The buffer is legalized with every cell but
plain logic held, as in slice-route-7, the nets of the cells that moved are
routed again, and the crossings' step and the marker, slew and setup rounds
follow unchanged.

Both attempts ran on a copy of release-1.2's build from its routed database
(``14_route.odb``), with 8 router threads, and were judged with
``signoff run signoff/l2s_slice.toml --only electrical,slack`` and ``make
clock-insertion`` on that run's data. The step's own timer put the
registers' mean at 422.1 ps and the two north leaves at 368.5 and 371.7 ps.

.. list-table::
   :header-rows: 1

   * - attempt
     - leaves buffered
     - cells moved or added / nets routed again
     - result
   * - L40 (``early_leaf_ps`` = 40)
     - 4: the two north leaves and two gated leaves of port 2's output and
       skid registers (``clknet_leaf_3__021042_``, 17 sinks, and
       ``clknet_leaf_3__021043_``, 20 sinks, at 380.2 and 381.2 ps on the
       step's timer)
     - 66 / 121
     - skew 86.3 ps (earliest 394.4 ps, ``g_port[2].u_port.out_valid``),
       setup +35.0 ps, but hold +5.1 ps, down from +7.5 ps: the scan hop
       ``g_port[2].u_port.out_data[99]`` to ``skid_data[120]/SI`` at FF, in
       both modes, whose capture clock now runs through the new buffer on
       ``clknet_leaf_3__021043_``
   * - L45 (``early_leaf_ps`` = 45), taken into the flow
     - 2: ``clknet_leaf_38_core_clk`` (6 sinks) and
       ``clknet_leaf_37_core_clk`` (2 sinks)
     - 46 / 82
     - skew 88.4 ps, setup +34.7 ps, hold +7.5 ps (as release 1.2)

In both attempts the step's route ended where the crossings' step and the
marker rounds take over, and the ECO stage ended with 0 routing markers, 0
wiring faults, the same 10 pins over the slew limit found and repaired by
its slew round as in release 1.2, and +28.5 ps of setup on its own
extraction. The crossings' step moved the same 24 launch buffers.

Figures
-------

Release 1.2 against L45, sign-off's extraction (``--only electrical,slack``)
and ``make clock-insertion`` (flat at SS):

============================================ ============ ============
figure                                       release-1.2  L45
============================================ ============ ============
electrical items                             13 of 13     13 of 13
setup, worst (ps)                            +36.1        +34.7
hold, worst (ps)                             +7.5         +7.5
core insertion, latest sink (ps)             480.7        480.7
earliest sink (ps)                           380.9        392.2
top flops' spread (ps)                       90.9         79.6
core skew over 53,352 sinks (ps)             99.8         88.4
placed cells at the top                      102,903      102,905
============================================ ============ ============

The earliest sinks are now port 2's ``out_id`` registers behind its output
clock gate (``clknet_leaf_3__021042_``), which L40 showed cannot take the
same buffer without eating into the hold margin of the scan hops behind the
port's skid gate. The latest stay bank 3's flops at 480.7 ps; balancing bank
3's feed would take the skew nearer 80 ps, at the cost of moving every path
between bank 3 and the top.

Not run here: the other sign-off groups (routing, DRC, LVS, IR and the
rest), flat timing and the ECO top on this base. The release run that
follows carries this step from a clean checkout and runs all of them.
