# Fill, extraction and final database

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_corners 14_fix [backend corners]
set_propagated_clock [all_clocks]

# Fill every row gap, with the widest cells first
# Two million one-site fill cells made the sign-off's routing check most of its run
# (slice-signoff-2), so a level may list decap cells ahead of its fill cells.
set fillers [backend finish fillers]
filler_placement $fillers
connect_supplies
check_placement -verbose

# Check the final wiring with the router
detailed_route -check_only -output_drc [report_file final_drc.rpt]

# Replace each decap cell that meets a marker with plain fill cells
# A decap cell's first-metal shapes can come too close to a pin patch that the router left beside
# it, and plain fill cells have only the rails.
set stream [open [report_file final_drc.rpt]]
set markers [regexp -all -inline {bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( ([-0-9.]+), ([-0-9.]+) \)} [read $stream]]
close $stream
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decaps [lmap inst [$block getInsts] {
  if {![string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  set inst
}]
set removed 0
foreach {all x1 y1 x2 y2} $markers {
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  set kept {}
  foreach inst $decaps {
    set box [$inst getBBox]
    if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $inst
    }
  }
  set decaps $kept
}
puts "[llength $decaps] decap cells, $removed replaced by fill cells at [expr {[llength $markers] / 5}] markers"
if {$removed > 0} {
  filler_placement [lsearch -all -inline -not $fillers DECAP*]
  connect_supplies
  check_placement -verbose
  detailed_route -check_only -output_drc [report_file final_drc.rpt]
}

# Write the database and DEF before extraction, which drops the router's patches
write_db $stage_dir/final.odb.partial
write_def $stage_dir/final.def.partial
write_verilog $stage_dir/final.v.partial

# Time every corner on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef.partial
read_spef $stage_dir/final.spef.partial
set timing [report_file final_timing.rpt]
sta::redirect_file_begin $timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
sta::redirect_file_end

# Report slew with the scan enable's case lifted, as sign-off judges it
unset_case_analysis [get_ports [setting scan enable_port]]
set slew [report_file final_slew.rpt]
sta::redirect_file_begin $slew
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
set stream [open $slew]
puts "[regexp -all -line {VIOLATED} [read $stream]] pins over the slew or load limit, scan enable included"
close $stream
read_constraints

file delete [report_file final_clock_tree.rpt]
foreach corner [dict keys [backend corners]] {
  report_tree $corner [report_file final_clock_tree.rpt]
}
puts [format "routed: setup %.1f ps, TNS %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

foreach name {final.odb final.def final.v final.spef} {
  file rename -force $stage_dir/$name.partial $stage_dir/$name
}
