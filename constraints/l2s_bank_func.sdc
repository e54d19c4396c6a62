# Bank partition, functional mode

# Clock
create_clock -name core_clk -period 1176 [get_ports core_clk]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] l2s_bank.sdc]
