# Hand-off views of the routed partition

source [file join [file dirname [info script]] backend.tcl]

# One corner a session, because with several loaded every view takes the slow clock to output
set corner $::env(VIEW_CORNER)
set process [backend views corners $corner]
set views_dir $stage_dir/views
file mkdir $views_dir

# Time the views without the input drivers, which the model would count into every arc
set ::clock_tree_built 1
open_corners final [dict create $corner $process] [sdc_path ${design}_views.sdc]
set_propagated_clock [all_clocks]
read_spef $stage_dir/final.spef
puts [format "%s: setup %.1f ps, hold %.1f ps" $corner [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib.partial
file rename -force $views_dir/${design}_$corner.lib.partial $views_dir/${design}_$corner.lib

# Write the abstract once
# Every layer that the partition uses is blocked, so the top routes over it on M7 alone.
if {$corner eq [lindex [dict keys [backend views corners]] 0]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef.partial
  file rename -force $views_dir/$design.lef.partial $views_dir/$design.lef
}
