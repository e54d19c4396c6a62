bank-signoff-4: the bank rebuilt from an empty build folder and signed off whole
================================================================================

The bank was rebuilt at commit 2214676 (uncommitted changes of the top's flow
present, none of them in the bank's stages) from an empty build folder with
``make synth-bank views-bank gds-bank``, in about eight minutes to GDS, and
signed off with ``make signoff-bank`` (``signoff run signoff/l2s_bank.toml
--out build/signoff-bank -j 8``), 13 minutes, in both modes (func and shift)
at SS, TT and FF.

Verdict
-------

::

   SIGNOFF PASS l2s_bank: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

The record check compared ``runs/signoff.csv`` (18 of 18 items). The figures
equal bank-signoff-3's, so the rebuild from committed files repeats:

======================== ===================================================
figure                   value
======================== ===================================================
setup, SS (func)         +75.9 ps, ``u_tag.u_macro/rd_out[150]`` to
                         ``u_replay.g_entry[2].u_gate.u_icg/ENA``
hold, FF (func)          +6.5 ps
hold, SS (func)          +13.3 ps, ``req_data[156]`` to a request queue entry
slew, SS                 0 pins over; worst 252.2 ps at a clock gate's SE
clock                    insertion 219.1 ps at SS, skew 30.1 ps, port
                         register skew 12.0 ps (at most 58.8), clock slew
                         32.2 ps at TT
die, core                253.692 x 170.37 um (43,221.5 um2); core
                         249.372 x 166.05 um (41,408.2 um2)
utilization              46.30% (placed cells 37,639)
static IR drop           VDD 0.343% (2.40 mV), VSS 0.317% (2.22 mV), both at
                         ``u_state.u_macro``
DRC, LVS                 0 violations beyond the stock classes; 0 shorts, 0
                         of 39,727 nets open
power (workload)         69.2 mW, of it 60.0 mW in the macros
======================== ===================================================

A 14_fix stage was added to the flow after this run (slice-route-2). On the
bank it finds no marker and passes the database through, and the bank's
final DEF is byte for byte the one signed off here.
