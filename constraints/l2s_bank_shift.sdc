# Bank partition, scan shift mode

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] l2s_bank.sdc]
