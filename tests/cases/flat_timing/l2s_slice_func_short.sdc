# Slice top, functional mode at a tenth of the core period

# Clocks
create_clock -name core_clk -period 117.6 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Scan port budget
set scan_delay 35

source [file join [file dirname [info script]] .. .. .. constraints l2s_slice.sdc]
