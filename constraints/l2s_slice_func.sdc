# Slice top, functional mode

# Clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Give the scan ports the shift mode's 30% of the period, so that the chain ends are timed
set scan_delay 350

source [file join [file dirname [info script]] l2s_slice.sdc]
