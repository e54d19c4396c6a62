# Mend the markers that detailed routing left, on the routed database (a scripted ECO stage)
# The router's rounds can stop where wires over the banks compete for the same top-layer
# tracks (slice-route-2). Each round here mends the local markers in place, then takes the
# wires off every net that still has a marker and routes those nets again around the rest.
# A database without markers passes through unchanged.

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] .. tools route_fix.tcl]

set ::clock_tree_built 1
open_corners 14_route [backend corners]
set_propagated_clock [all_clocks]
set_thread_count [backend route threads]
set_routing_layers -signal [join [backend route signal_layers] -] -clock [join [backend route clock_layers] -]

proc marker_count {report} {
  detailed_route -check_only -output_drc $report
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

set block [ord::get_db_block]
set ::fix_round 0

# Mend the markers in place, then route the nets that keep one again, up to three times
proc mend_markers {} {
  set left [marker_count [report_file fix_drc_$::fix_round.rpt]]
  puts "routing markers: $left"
  set tries 0
  while {$left > 0 && $tries < 3} {
    incr tries
    incr ::fix_round
    mend_in_place
    set report [report_file fix_drc_$::fix_round.rpt]
    set left [marker_count $report]
    puts "round $::fix_round: $left markers left after mending in place"
    if {$left == 0} {
      break
    }
    set stream [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    set rerouted 0
    foreach tag $names {
      set net [[ord::get_db_block] findNet [string range $tag 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "round $::fix_round: routing $rerouted nets with markers again"
    detailed_route -output_drc [report_file fix_route_$::fix_round.rpt] \
      -bottom_routing_layer [lindex [backend route signal_layers] 0] \
      -top_routing_layer [lindex [backend route signal_layers] 1] -verbose 1
    set left [marker_count $report]
    puts "round $::fix_round: $left markers left after routing again"
  }
  return $left
}

set left [mend_markers]

# Slew on the routed wires: long repeater nets whose routes turned out longer than their
# global routes broke the 320 ps limit at five pins (slice-route-2). Judge them on extracted
# wires with the scan enable's case lifted, as sign-off does, and route the repairs.
# A layout whose extracted slews all meet their limits is left as it is. The extraction must
# reach the timer: extracted for SPEF alone, the check read no wires and passed a layout with
# five pins over (slice-route-3).
extract_for_timing $platform/rcx_patterns.rules
unset_case_analysis [get_ports [setting scan enable_port]]
set limits [report_file fix_limits.rpt]
sta::redirect_file_begin $limits
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
set stream [open $limits]
set over [regexp -all -line {VIOLATED} [read $stream]]
close $stream
puts "pins over the slew or load limit on extracted wires: $over"
if {$over > 0} {
  repair_on_wires $platform/rcx_patterns.rules [backend repair slew_margin_pct]
  set left [mend_markers]
}
read_constraints

# Setup on the routed wires, in the functional mode's own constraints
# With the scan enable's case lifted, the repair above times scan_en as data into every scan
# input, finds setup out of reach and repairs none; a path that global routing left short
# stayed short (slice-route-4).
extract_for_timing $platform/rcx_patterns.rules
set slack [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "setup on extracted wires: %.1f ps" $slack]
if {$slack < [backend repair setup_margin_ps]} {
  repair_setup_on_wires $platform/rcx_patterns.rules [backend repair setup_margin_ps]
  set left [mend_markers]
  puts [format "setup after repair on wires: %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
}

# The last check's report is the stage's result
file copy -force [report_file fix_drc_$::fix_round.rpt] [report_file fix_drc.rpt]
puts "routing markers left: $left"

check_antennas -report_file [report_file antenna_fix.rpt]
puts "[check_wiring] wiring faults"

save_stage 14_fix
