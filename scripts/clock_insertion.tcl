# Slice clock insertion and skew

# Load the flat slice as flat timing does, in the functional mode at SS
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set clock core_clk

# Collect the sinks: flops of the top and the banks, and every SRAM clock pin
# The insertion of a sink is midway between its early and late arrival, as in the sign-off's clock figures,
# so the 5% derates cancel. It counts from the clock pin and includes the constraints' driving cell there.
# A register file's write clock has no register behind it in the timer, so macro clock pins are added by hand.
sta::worst_slack_cmd max
set sinks [all_registers -clock $clock -clock_pins]
foreach macro [get_cells -hierarchical * -filter "is_memory==1"] {
  foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
    if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}
set insertion {}
set groups {}
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set name [get_full_name $pin]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late < 0} {
    puts "FAIL $name has no arrival of $clock"
    dict set insertion $name ""
    continue
  }
  dict set insertion $name [expr {($late + $early) / 2.0}]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    set group "SRAM clock pins"
  } elseif {[regexp {^(u_bank\d)/} $name -> bank]} {
    set group "$bank flops"
  } else {
    set group "top flops"
  }
  dict lappend groups $group $name
}

# Write the latency report
sta::redirect_file_begin [file join $out_dir latency.rpt]
report_clock_latency -clock $clock
sta::redirect_file_end

# Report each group and the whole slice
set failed 0
set report [open [file join $out_dir insertion.txt] w]
set all_values {}
foreach group [concat [lsort [dict keys $groups]] [list "all sinks"]] {
  if {$group eq "all sinks"} {
    set values $all_values
  } else {
    set values {}
    foreach name [dict get $groups $group] {
      set value [dict get $insertion $name]
      if {$value ne ""} {
        lappend values $value
      }
    }
    lappend all_values {*}$values
  }
  if {![llength $values]} {
    puts "FAIL $group: no sink reached by $clock"
    set failed 1
    continue
  }
  set maximum [tcl::mathfunc::max {*}$values]
  set minimum [tcl::mathfunc::min {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-16s %6d sinks  max %6.1f  min %6.1f  mean %6.1f  skew %6.1f ps" \
    $group [llength $values] $maximum $minimum $mean [expr {$maximum - $minimum}]]
  puts $line
  puts $report $line
}
close $report

# Name the extreme sinks
set ranked [lsort -real -index 1 [lmap {name value} $insertion { if {$value eq ""} continue; list $name $value }]]
foreach entry [lrange $ranked 0 2] {
  puts [format "  earliest %6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry [lrange $ranked end-2 end] {
  puts [format "  latest   %6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}

# Judge against the limits
if {[llength $unlinked] || $unannotated != 0} {
  puts "FAIL [llength $unlinked] unlinked instances and $unannotated drivers without parasitics"
  set failed 1
}
if {[dict size $groups] < 6} {
  puts "FAIL sinks found in [dict size $groups] groups, where the top, four banks and the SRAMs make six"
  set failed 1
}
if {[llength $all_values]} {
  set maximum [tcl::mathfunc::max {*}$all_values]
  set skew [expr {$maximum - [tcl::mathfunc::min {*}$all_values]}]
  if {$maximum > $insertion_limit} {
    puts [format "FAIL insertion %.1f ps above the limit of %s ps" $maximum $insertion_limit]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL skew %.1f ps above the limit of %s ps" $skew $skew_limit]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS clock insertion within $insertion_limit ps and skew within $skew_limit ps"
exit 0
