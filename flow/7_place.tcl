# Global placement

source [file dirname [info script]]/common.tcl

open_stage 6_scan_swap
connect_supplies

check_macros
check_supplies
check_constrained 1

set place_options {}
if {[dict exists $settings place routability_driven] && [setting place routability_driven]} {
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -density [setting place density]

# Legalize now, so that cells which the global placement left inside a fenced strip move out
# before the chains are stitched and timing is repaired
if {[llength [[ord::get_db_block] getRegions]]} {
  detailed_placement
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_place
