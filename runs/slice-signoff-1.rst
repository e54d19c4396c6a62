slice-signoff-1: first whole sign-off of the top
================================================

The whole sign-off ran once on the routed top of slice-route-1 with ``signoff
run signoff/l2s_slice.toml --out build/signoff-slice -j 8``. It ran from an
export of commit 3422ffc with ``rtl/`` and ``tb/`` taken from a6a1336, the
RTL that the routed netlist was synthesized from, since the RTL landed at
06:58 is not in this layout. Its ``build/`` paths led to that run's files,
so ``[files]`` stays as committed. The DEF and GDS are the ones written
before extraction, which refused the layout on its shorts (slice-route-1).

Verdict
-------

FAIL. The run had not yet reported routing, IR drop, equivalence, activity
or the bench when this record was written, 58 minutes after its start. It was left running into
``build/signoff-slice``, and its remaining lines belong in this record.

================ ======= ==================================================
check            result  items
================ ======= ==================================================
lock             PASS    2 of 2
size             PASS    2 of 2
structure        FAIL    4 of 6
design           PASS    14 of 14
coverage         PASS    3 of 3
mutants          ERROR   0 of 1
rtl              PASS    6 of 6
gatesim          PASS    18 of 18
placement        PASS    4 of 4
crossings        FAIL    6 of 8
grid             PASS    7 of 7
lvs              FAIL    6 of 7
macros           PASS    11 of 11
drc              FAIL    3 of 8
power            PASS    4 of 4
parasitics       PASS    3 of 3
electrical       FAIL    7 of 13
slack            PASS    42 of 42
corners          PASS    11 of 11
================ ======= ==================================================

Failing items
-------------

::

   fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": ahb_hresp
   fail unread_input: 57 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0],
        ahb_haddr[1], ahb_hsize[0], ahb_hsize[1], ahb_hsize[2] and 52 more
   error run: with no mutant on, run test=reset of l2s_slice_tb does not pass on the RTL as Yosys reads it:
        BENCH FAIL at 2960.581 ns, cycle 2518: ahb_hreadyout is not low right after fabric_rst_n falls
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_mem_port.active (core_clk) to
        u_status_sync.u_active_sync.stage1 (fabric_clk)
   fail reset/core_rst_n: fabric_rst_n to u_fabric_reset.g_ready.ready_q: stage 1 of 2
        (u_fabric_reset.g_ready.ready_q) must feed one flip-flop of its own clock and nothing else,
        and feeds ahb_hreadyout
   fail shorts: 135 shorts: net1668 to up1_req_data[242], net19116 to net44672 to net49444,
        _023392_ to net44705, net17419 to net44716, net16974 to net46258 and 130 more
   fail rule/M4.S.2: 82 of 'Min. horizontal spacing between M4 : 40nm' at (219.34, 265.41) ...
   fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (219.04, 249.54) ...
   fail rule/M6.S.2: 4 of 'Min. horizontal spacing between M6 : 40nm' at (327.67, 313.49) ...
   fail rule/M6.W.2: 11 of 'Max. vertical width of M6 : 640nm' at (219.24, 249.48), (230.23, 497.92) ...
   fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (219.04, 249.54) ...
   fail slew/func/SS: 36 pins over; worst cross_land5744/A 0.431 ns (at most 0.32), _054856_/A 0.4271 ns
   fail slew/func/TT: 17 pins over; worst cross_land5648/A 0.3996 ns (at most 0.32)
   fail slew/func/FF: 16 pins over; worst cross_land5648/A 0.3907 ns (at most 0.32)
   (slew/shift/SS, TT and FF: the same pins)

Causes and fixes
----------------

Layout. The 135 shorts and most DRC markers are the router's 1,006
violations of slice-route-1. The DRC markers at x = 219 um lie in the spine
column where the M5 straps' via stacks meet the densest signal wiring, the
global route's tightest spot. The layout needs that column spread (or the
straps there opened) and the writeback macro ``u_wb_buf.g_sram[2]`` moved off
its M5 track, then routed again. The M6 width and spacing markers near
y = 497.9 um lie under the north strip and are not yet traced.

Sources and configuration. These do not come from the layout and are the
same on the RTL now committed, as far as its files show.

- ``ahb_hresp`` is tied low and 57 AHB inputs are unread (address bits 0 and
  1, ``hsize`` and others). Either list them under ``[[allow]]`` with the
  interface's reason, or use them.
- The fabric reset synchronizer's first stage drives ``ahb_hreadyout``
  directly. The bench's reset test fails on the same output, on the RTL as
  Yosys reads it, right after ``fabric_rst_n`` falls.
- The new synchronizer of ``mem_active`` into the fabric domain has no
  ``[[crossing]]`` entry (the draft is ``scheme = "synchroniser"; from =
  ["u_mem_port.active"]``).

Slew. The pins over the limit are the landing buffers of bank crossings
(``cross_land*``) and cells behind them: the flow keeps the crossing wires
out of repair, and an unbuffered M7 run across a bank, with the router's
detours, reaches 431 ps at SS. The crossing's driver must grow, or the
slew repair on the global routes must take the crossings with the
reserve it keeps for routed wire.

Slack passes at every mode and corner. The run's timing reports give setup
+74.5 ps at SS and hold +6.8 ps at FF in the functional mode, on the layout
with shorts, against -18.2 ps on the global routes.

Not yet reported: routing, IR drop, equivalence, activity and the bench.
