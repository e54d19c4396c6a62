run,level,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,record
bank-place-1,l2s_bank,"RTL with 8 scan chains",placed (SS estimate),110.4,0.0,22.9,,,5437.8,48.34,36261,bank-place-1.rst
bank-place-2,l2s_bank,"RTL with 16 scan chains",placed (SS estimate),74.0,0.0,22.8,,,5426.1,48.31,35930,bank-place-2.rst
