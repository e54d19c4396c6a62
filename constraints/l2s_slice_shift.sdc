# Slice top, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

# Scan port budget
set scan_delay 3000

source [file join [file dirname [info script]] l2s_slice.sdc]
