slice-place-19: registered head requests and arbiter copies, taken back
=======================================================================

slice-place-13 left one structure open: the request crossbar's grant was
computed after the crossing from the north strip and drove all 345 select
gates of a bank's request register. Four commits tried to fix it. Each port
kept a registered one-hot request per bank, the request crossbar kept five
arbiter copies per bank (one per pin group), and the response crossbar kept
its own copy of each port's error register. A bounded proof showed the old
and new ports equal at their outputs, and the bench passed with the same
cycle counts.

Each variant was synthesized and placed with the flow's settings on a copy of
the bank-place-7 abstract, with a global route outside the flow as in
slice-place-13. The old RTL was placed again as the baseline.

=============================== =============== =============== ===============
run                             placed WNS (ps) global-route    violating ends
                                                WNS (ps)        on global
                                                                routes
=============================== =============== =============== ===============
baseline, old RTL               +101.4          -29.7           1 (scan_out)
all changes                     -12.7           -134.5          34
request flops, no arbiter       +61.6           -333.4          not counted
copies
=============================== =============== =============== ===============

In every run the worst path was the same and was not the grant: the port's
``second_valid`` drives the select tree of its 341-bit head multiplexer
(about 300 ps), then the crossing (130 to 230 ps), then one weak AO221x1
select gate with 30 to 58 fF of load (280 to 560 ps) into ``req_data``. The
grant paths met with +215 ps in the baseline. The four commits were reverted,
because they did not address the limiting path and one placement per variant
could not separate them from placement noise. The next step on this path is
to replicate ``second_valid`` so that each copy drives about 85 of the 341
multiplexers, and to keep the select gates beside their registers.

Not checked: clock tree, detailed routing and sign-off timing. The figures
rest on the placed bank's abstract.
