slice-mutants-1: the mutant check's reading of the RTL
======================================================

The first runs of the sign-off command's mutant check on the slice judged no
mutant, because every bench run failed with no mutant switched on, while the
same bench passed on the RTL as written in Verilator and in the four-state
simulator.

::

   test=stress,seed=4 cycle 132: ReadShared for line 096057 sector 3, filled in E at cycle 105
   test=workload cycle 3313: ReadShared for a sector held in M

Three causes were found in turn.

1. The RTL list of the design description lacked the spine's arrival buffer
   module, so the check could not elaborate the top. It was added.
2. Writes to a part-select with a variable offset (for example
   ``state_next[13*op_way + 3*op_sector +: 3]``, 24 of them across the four
   banks) are read by Yosys as shifts by a negative amount, and written back
   as ``src[$signed(-off) +: 64]``. Verilator gets the in-range bits of that
   form wrong (a four-line case gives 0 where Icarus gives the right bit), so
   fills and write hits stored bad sector codes and the next request missed
   again. Each write now loops over the ways and sectors and compares them
   with the loop constants. A Yosys miter proved the old and new state loop
   equal wherever the old one is defined.
3. The check replaces an asynchronously cleared flop's reset by a derived net
   (the reset OR a mutant enable). When the bench dropped ``fabric_rst_n`` in
   the same time step as a rising edge of ``core_clk``, Verilator missed that
   net's edge. The bench now moves every reset change clear of every edge of
   both clocks, which changes no test, since the resets are asynchronous.

After these, both draws met their bars: 29 of 30 over all modules and 17 of
20 in control logic (runs signoff-mut6 and signoff-mut7). The survivors and
the answer to each are in Gorget-L2S verification, Mutants.
