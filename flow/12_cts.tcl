# Clock tree and timing repair

source [file join [file dirname [info script]] backend.tcl]

open_corners 9_repair [backend corners]
connect_supplies
set block [ord::get_db_block]
set clock_net [[$block findBTerm [backend cts clock_port]] getNet]

# Open the fenced strips to the tree
# The fences are full of their own flops and admit no other cell, so the tree builder would put
# every strip flop's leaf buffer outside, across a bank, one buffer a flop. The strips' cells are
# placed by now, and the fences are not needed again.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Take the macro and block clock pins off the clock net
# The tree builder would put the macros on a tree of their own, clocked well before the flops,
# and it balances a hardened block by its view's insertion only by delaying every register to
# the block's late pin: each pin is hung on an early branch of the built tree instead.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "[llength $macro_pins] macro and block clock pins taken off [$clock_net getName]"

# Build the tree
clock_tree_synthesis -buf_list [backend cts buffers] -root_buf [backend cts root_buffer] \
  -max_skew [backend cts max_skew_ps] -apply_ndr [backend cts ndr]

# Collect the ungated tree nets and their drivers
# Only these may feed a macro: a net behind a clock gate would gate the macro with the registers' enable.
set port_box [[lindex [[$block findBTerm [backend cts clock_port]] getBPins] 0] getBBox]
set tree_nets [list [list $clock_net [$port_box xMin] [$port_box yMin]]]
set tree_cells [concat [backend cts buffers] [backend cts root_buffer]]
for {set k 0} {$k < [llength $tree_nets]} {incr k} {
  foreach iterm [[lindex $tree_nets $k 0] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $tree_cells [[$inst getMaster] getName]] >= 0} {
      lappend tree_nets [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
    }
  }
}
puts "[llength $tree_nets] ungated tree nets"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the flops' mean arrival at the slow corner
set slow_corner [lindex [dict keys [backend corners]] 0]
set flops [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set total 0.0
set counted 0
foreach pin $flops {
  set time [clock_arrival $pin $slow_corner]
  if {$time ne ""} {
    set total [expr {$total + $time}]
    incr counted
  }
}
set flop_mean [expr {$total / $counted}]
puts [format "flops arrive at %.1f ps on average at %s" $flop_mean $slow_corner]

# Time each ungated tree net at its driver
set timed_nets {}
foreach entry [lrange $tree_nets 1 end] {
  lassign $entry net driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set time [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $slow_corner]
      if {$time ne ""} {
        lappend timed_nets [list $net $driver_x $driver_y $time]
      }
    }
  }
}

# Hang each macro and block clock pin on a branch of its own from the ungated tree
# The data macros' clock pins lie at the north edge, about 100 um from the nearest ungated
# leaf. A strong buffer by a tree net's driver drives the long wire to a buffer at the pin,
# so neither the tree net nor the long wire carries the macro's 25 fF. The tree nets that
# reach the pin early enough to spend two buffers and the wire are tried in turn. A block's
# pin aims at the flops' mean less the insertion that its view gives.
set candidates [backend cts macro_candidates]
set slow_process [dict get [backend corners] $slow_corner]
set count 0
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [[$iterm getInst] getMaster]
  set target [expr {$flop_mean - [block_latency [$master getName] $slow_process]}]
  set early [lmap entry $timed_nets {
    if {[lindex $entry 3] > $target - [backend cts branch_min_ps] || [lindex $entry 3] < $target - [backend cts branch_max_ps]} {
      continue
    }
    list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] {*}$entry
  }]
  if {$early eq ""} {
    puts [format "  no tree net reaches %s in time for %.1f ps: the earliest are tried" [[$iterm getInst] getName] $target]
    set early [lmap entry [lrange [lsort -real -index 3 $timed_nets] 0 [expr {4 * $candidates - 1}]] {
      list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] {*}$entry
    }]
  }
  set ranked [lrange [lsort -real -index 0 $early] 0 [expr {$candidates - 1}]]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster [backend cts branch_buffer]] macro_clock_driver_$count]
  set pin_buffer [expr {[lsearch -exact [tree_masters] [$master getName]] >= 0 ? [backend cts branch_buffer] : [backend cts macro_buffer]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pin_buffer] macro_clock_buffer_$count]
  set branch [odb::dbNet_create $block macro_clock_branch_$count]
  set net [odb::dbNet_create $block macro_clock_$count]
  foreach item [list $branch $net] {
    $item setSigType CLOCK
  }
  foreach item [list $driver $buffer] {
    $item setPlacementStatus PLACED
  }
  $buffer setLocation $x $y
  [$driver findITerm Y] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # A block's pin lies across the spine from most early nets: a repeater halves the long wire
  set repeater ""
  if {[lsearch -exact [tree_masters] [$master getName]] >= 0} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster [backend cts branch_buffer]] macro_clock_repeater_$count]
    $repeater setPlacementStatus PLACED
    set middle [odb::dbNet_create $block macro_clock_middle_$count]
    $middle setSigType CLOCK
    [$repeater findITerm A] connect $branch
    [$repeater findITerm Y] connect $middle
    [$buffer findITerm A] connect $middle
  } else {
    [$buffer findITerm A] connect $branch
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set best ""
  foreach entry $ranked {
    lassign $entry distance candidate driver_x driver_y
    [$driver findITerm A] connect $candidate
    $driver setLocation $driver_x $driver_y
    if {$repeater ne ""} {
      $repeater setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
    }
    estimate_parasitics -placement
    set time [clock_arrival $pin $slow_corner]
    if {$time ne "" && ($best eq "" || abs($time - $target) < abs([lindex $best 0] - $target))} {
      set best [list $time $candidate $driver_x $driver_y]
    }
  }
  lassign $best time candidate driver_x driver_y
  [$driver findITerm A] connect $candidate
  $driver setLocation $driver_x $driver_y
  if {$repeater ne ""} {
    $repeater setLocation [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}]
  }
  puts [format "  %s/%s on %s from %s at %.1f ps, aimed at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$candidate getName] $time $target]
  incr count
}
# Move each late clock gate up the tree
# The builder balances a gated branch coarsely, and the registers behind a clock gate reach their
# clock up to 100 ps after the flops' mean, where the port budgets count from. Each such gate takes
# its clock from a nearby ungated tree net that arrives earlier by the difference.
proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$iterm isClocked]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

set moved 0
set gates [expr {[dict exists $::backend cts gate_radius_um] ? [$block getInsts] : {}}]
if {$gates ne ""} {
  set radius [expr {round([backend cts gate_radius_um] * [$block getDbUnitsPerMicron])}]
}
foreach gate $gates {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set times [lmap pin [gated_sinks $gate] {clock_arrival $pin $slow_corner}]
  set times [lsearch -all -inline -not -exact $times ""]
  if {$times eq ""} {
    continue
  }
  set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $flop_mean}]
  if {$late < [backend cts gate_tolerance_ps]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  set clock_name [get_pins [$gate getName]/CLK]
  set now [clock_arrival $clock_name $slow_corner]
  set wanted [expr {$now - $late}]
  lassign [$gate getLocation] x y
  set near {}
  foreach entry $timed_nets {
    lassign $entry net driver_x driver_y time
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$time <= $wanted && $time >= $wanted - [backend cts gate_window_ps] && $distance <= $radius} {
      lappend near [list $distance $net]
    }
  }
  # The nearest few are timed with their wire, and the one that brings the registers nearest the mean wins
  set best [list $old_net $late]
  foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {[backend cts gate_candidates] - 1}]] {
    $clock_pin disconnect
    $clock_pin connect [lindex $entry 1]
    estimate_parasitics -placement
    set left [expr {[clock_arrival $clock_name $slow_corner] - $now + $late}]
    if {abs($left) < abs([lindex $best 1])} {
      set best [list [lindex $entry 1] $left]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  if {[lindex $best 0] ne $old_net} {
    puts [format "  %s: registers %.1f ps late, now %.1f ps, clock from %s" [$gate getName] $late [lindex $best 1] \
      [[lindex $best 0] getName]]
    incr moved
  }
}
estimate_parasitics -placement
puts "$moved clock gates moved up the tree"

connect_supplies
detailed_placement

# Report the tree as built
estimate_parasitics -placement
file delete [report_file clock_tree.rpt]
foreach corner [dict keys [backend corners]] {
  report_tree $corner [report_file clock_tree.rpt]
}

# Repair hold with the level's delay cells allowed for it alone
# With buffers only, a hop took a chain of about four (slice-route-2, 14,407 hold buffers at the top).
proc repair_hold {margin} {
  set cells [expr {[dict exists $::backend repair hold_cells] ? [get_lib_cells [backend repair hold_cells]] : {}}]
  if {$cells ne ""} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $margin
  if {$cells ne ""} {
    set_dont_use $cells
  }
}

# Repair hold in scan shift, against the tree's mean arrival
set ::clock_tree_built 1
read_constraints [sdc_path [backend repair shift_sdc]]
estimate_parasitics -placement
puts "shift: worst hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
# Keep a smaller margin on the chains than in the functional mode, because each of some 4,000
# short paths from one scan flop to the next would take a buffer for every picosecond asked
# The crossings' buffers are held firm through this repair alone. Only the north side's are fixed
# over their tracks (9_repair); the others stay placed, and where this repair's hold buffers filled
# the south strip it moved 414 to 751 of them across the south banks, landing buffers to the spine
# and launch buffers to the strip (slice-place-20, slice-place-21). Held through the whole stage,
# they left the routed top's ECO stage with some 1,000 to 1,700 shorts between crossing wires in
# four of five trials (slice-place-21).
set held_crossings {}
foreach inst [$block getInsts] {
  if {[string match cross_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_crossings $inst
  }
}
repair_hold [backend repair shift_hold_margin_ps]
foreach inst $held_crossings {
  $inst setPlacementStatus PLACED
}
puts "[llength $held_crossings] crossing buffers held firm through the shift mode's hold repair"

# Repair the functional mode
read_constraints
estimate_parasitics -placement
puts "func: worst setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"
# Repair slew and load, the scan enable tree included
# Case analysis holds scan_en constant in both modes and repair passes over constant nets, so the
# tree would keep the small drivers of placement, which sign-off finds over the slew limit. Its
# case is lifted for this repair and the constraints are read again after it.
unset_case_analysis [get_ports [setting scan enable_port]]
repair_design -slew_margin [backend repair slew_margin_pct]
read_constraints
estimate_parasitics -placement
repair_setup
repair_hold [backend repair hold_margin_ps]

detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# Report the tree and the slack
foreach corner [dict keys [backend corners]] {
  report_tree $corner [report_file clock_tree.rpt]
}
set timing [report_file cts_timing.rpt]
sta::redirect_file_begin $timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
sta::redirect_file_end
puts [format "after the tree: setup %.1f ps, TNS %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

save_stage 12_cts
