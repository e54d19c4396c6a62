# Global placement

source [file dirname [info script]]/common.tcl

open_stage 6_scan_swap
connect_supplies

check_macros
check_supplies
check_constrained 1

global_placement -timing_driven -density [setting place density]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_place
