# Repair and detailed placement

source [file dirname [info script]]/common.tcl

open_stage 8_scan_stitch
connect_supplies
check_constrained 0

# Buffer long and heavy nets under a fanout limit, which gives scan_en its tree too
set_max_fanout [setting place max_fanout] [current_design]
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# Mend the slews and loads that the timing repair's moves left behind
repair_design -case_ports

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies

save_stage 9_repair
