# Abstract of the placed partition

source [file dirname [info script]]/common.tcl

# Time the views without the input drivers, which the model would count into every arc
open_stage 9_repair [file join [file dirname $::env(FLOW_SDC)] ${design}_views.sdc]
estimate_parasitics -placement

# Block every layer that the partition uses, so the top routes over it on M7 alone
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef.partial
write_timing_model -library_name ${design}_placed_ss -cell_name $design $stage_dir/$design.lib.partial
file rename -force $stage_dir/$design.lef.partial $stage_dir/$design.lef
file rename -force $stage_dir/$design.lib.partial $stage_dir/$design.lib
