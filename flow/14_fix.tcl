# Mend the markers that detailed routing left, on the routed database (a scripted ECO stage)
# First the earliest clock leaves get a buffer (slice-route-8), and the launch buffers of bank
# crossings that stand far off their runs go under them (slice-route-7). The router's rounds can
# stop where wires over the banks compete for the same top-layer tracks (slice-route-2). Each
# round here mends the local markers in place, then takes the wires off every net that still has
# a marker and routes those nets again around the rest. Then slew and setup are repaired on
# extracted wires.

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

# Part crossings that share a top-layer track
# The crossings get tracks of their own before their buffers are legalized (9_repair), and the
# router holds each crossing to its span, not to its track: two crossings whose buffers stand a few
# um apart can take the same track over a whole bank, about 340 markers a pair that no round of
# mending parts (slice-place-21: cross_wire5592 and cross_wire10376 at x = 67.28 um over bank 0,
# both with fixed buffers). For each pair that the routed layout's markers name, the second
# crossing's buffers go under the nearest top-layer track at least 50 tracks (3.2 um) away that no
# supply strap and no other crossing's buffer holds, farther than the 5 um of extra length that the
# router allows a crossing could take it back; legalization makes room around them, and its nets
# are routed again.
set ::parted_nets {}
proc part_shared_tracks {report} {
  set block [ord::get_db_block]
  set top [lindex [backend route signal_layers] 1]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set pairs [dict create]
  set pattern {violation type: Short\n\s*srcs: net:(cross_wire\d+) net:(cross_wire\d+)\n\s*bbox = [^\n]* on Layer }
  append pattern $top
  foreach {all first second} [regexp -all -inline $pattern $text] {
    if {$first ne $second} {
      dict set pairs [lsort [list $first $second]] 1
    }
  }
  if {[dict size $pairs] == 0} {
    return 0
  }
  set layer [[ord::get_db_tech] findLayer $top]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count step
  set blocked [dict create]
  foreach supply [$block getNets] {
    if {![$supply isSpecial]} {
      continue
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set first [expr {int(ceil(double([$box xMin] - $step - $origin) / $step))}]
        set last [expr {int(floor(double([$box xMax] + $step - $origin) / $step))}]
        for {set k $first} {$k <= $last} {incr k} {
          dict set blocked $k 1
        }
      }
    }
  }
  # Every crossing buffer's pin holds its track, on its side of the die
  set north_of [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set held [dict create north {} south {}]
  foreach inst [$block getInsts] {
    if {![string match cross_* [$inst getName]]} {
      continue
    }
    set side [expr {[lindex [$inst getLocation] 1] >= $north_of ? "north" : "south"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set box [$iterm getBBox]
        dict set held $side [expr {round(double(([$box xMin] + [$box xMax]) / 2 - $origin) / $step)}] 1
      }
    }
  }
  set places [cell_places]
  set moved {}
  set fixed {}
  global_route -start_incremental
  dict for {pair unused} $pairs {
    set net [$block findNet [lindex $pair 1]]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[string match cross_* [[$iterm getInst] getName]]} {
        lappend buffers $iterm
      }
    }
    set box [[lindex $buffers 0] getBBox]
    set here [expr {round(double(([$box xMin] + [$box xMax]) / 2 - $origin) / $step)}]
    set side [expr {[lindex [[[lindex $buffers 0] getInst] getLocation] 1] >= $north_of ? "north" : "south"}]
    set track ""
    for {set d 50} {$d < 2000 && $track eq ""} {incr d} {
      foreach k [list [expr {$here + $d}] [expr {$here - $d}]] {
        if {$track eq "" && $k >= 0 && $k < $count && ![dict exists $blocked $k]
            && ![dict exists $held $side [expr {$k - 1}]] && ![dict exists $held $side $k]
            && ![dict exists $held $side [expr {$k + 1}]]} {
          set track $k
        }
      }
    }
    if {$track eq ""} {
      error "no free top-layer track near [$net getName]"
    }
    dict set held $side $track 1
    set x [expr {$origin + $track * $step}]
    foreach iterm $buffers {
      set inst [$iterm getInst]
      set box [$iterm getBBox]
      set offset [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend fixed [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus PLACED
      }
      lassign [$inst getLocation] ix iy
      $inst setLocation [expr {$ix - $offset}] $iy
      lappend moved $inst
    }
    lappend ::parted_nets [$net getName]
    puts [format "%s shares a track with %s: its buffers go under x = %.3f um" [$net getName] [lindex $pair 0] \
      [expr {double($x) / [$block getDbUnitsPerMicron]}]]
  }
  legalize_and_route $moved $places parting
  foreach entry $fixed {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  return [dict size $pairs]
}

# Legalize moved or added cells and route what they touch again
# Only plain logic may make room: flops, clock gates, clock tree cells and the crossings' buffers
# stay, so that the clock tree keeps its wires and no crossing leaves its track. With every cell
# free, legalization shifted other crossings' buffers, and their wires, routed again together,
# took each other's tracks over the banks (2,037 shorts on M7).
proc legalize_and_route {moved places name} {
  set block [ord::get_db_block]
  lassign [backend route signal_layers] bottom top
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved} {
      continue
    }
    set master [$inst getMaster]
    set plain [expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$inst isDoNotTouch]
      && ![string match cross_* [$inst getName]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isClocked] || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        set plain 0
        break
      }
    }
    if {!$plain} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "[llength $held] cells held in place while [llength $moved] cells are legalized"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set shifted 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getLocation] eq [dict get $places [$inst getName]]} {
      continue
    }
    incr shifted
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$shifted cells moved or added, [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file [report_file congestion_$name.rpt]
  detailed_route -output_drc [report_file fix_$name.rpt] -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  connect_supplies
}

# Place of every cell, to find what legalization moves
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Clock leaves that reach their registers far ahead of the rest
# The tree builder left two leaf nets of the north strip about 50 ps ahead of the top's mean
# arrival, and their eight port registers, at 380.9 ps, set the slice's skew at 99.8 ps of the
# 100 ps allowed (release-1.2). Each leaf net whose registers arrive more than the level's margin
# ahead of the mean on extracted wires gets a tree buffer ahead of its sinks. A margin of 40 ps
# also took two gated leaves of the same ports, whose scan hops then held by only 5.1 ps at FF
# (slice-route-8).
proc delay_early_leaves {} {
  if {![dict exists $::backend cts early_leaf_ps]} {
    return
  }
  set block [ord::get_db_block]
  set slow_corner [lindex [dict keys [backend corners]] 0]
  extract_for_timing $::platform/rcx_patterns.rules

  # Time every register and group them by clock net
  set total 0.0
  set counted 0
  set leaves [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
    set time [clock_arrival $pin $slow_corner]
    if {$time eq ""} {
      continue
    }
    set total [expr {$total + $time}]
    incr counted
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $time
  }
  if {$counted == 0} {
    error "no register reached by the clock at $slow_corner"
  }
  set mean [expr {$total / $counted}]
  set bound [expr {$mean - [backend cts early_leaf_ps]}]
  puts [format "registers arrive at %.1f ps on average at %s on extracted wires; leaves before %.1f ps get a buffer" \
    $mean $slow_corner $bound]
  set early {}
  dict for {name times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$leaf_mean < $bound} {
      lappend early [list $name $leaf_mean [tcl::mathfunc::min {*}$times]]
    }
  }
  if {$early eq ""} {
    puts "no clock leaf more than [backend cts early_leaf_ps] ps ahead of the mean"
    return
  }

  # Put a tree buffer beside each early leaf's driver, ahead of all its sinks
  set places [cell_places]
  global_route -start_incremental
  set added {}
  foreach entry $early {
    lassign $entry name leaf_mean earliest
    set net [$block findNet $name]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [get_pins [$iterm getName /]]
      }
    }
    if {$driver eq ""} {
      error "clock leaf $name has no driving cell"
    }
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell [lindex [backend cts buffers] 0] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_delay -net_name clknet_delay]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend added $buffer
    puts [format "%s: %d sinks at %.1f ps on average, earliest %.1f ps, now behind %s" $name [llength $loads] \
      $leaf_mean $earliest [$buffer getName]]
  }
  legalize_and_route $added $places leaves
}

# Launch buffers of bank crossings that stand far off their run
# The repair stage holds the north crossings' buffers over their tracks, but not the south ones',
# whose strip overflowed when held (slice-route-6); placement left some of their launch buffers
# up to 40 um off the run that the router then gave the crossing. The steps between such a buffer
# and its run are resistance ahead of the whole wire's capacitance: cross_wire6712's 34 um of
# steps, 0.98 kOhm ahead of 57.5 fF, left its landing pin at 346 ps against the 320 ps slew
# limit at sign-off (slice-route-6). Each launch buffer more than the level's limit off its run
# goes under the run, legalization makes room around it, and the nets of every cell moved are
# routed again, the crossings still ahead of the rest. Moved so, cross_wire6712's landing pin
# reads under the limit at sign-off, and the worst crossing landing pin 289.9 ps (slice-route-7).
proc straighten_crossings {} {
  if {![dict exists $::backend route crossing_detour_um]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round([backend route crossing_detour_um] * $dbu)}]
  lassign [backend route signal_layers] bottom top
  set layers "M\[[string range $bottom 1 end]-[string range $top 1 end]\]"
  set runs [split [exec python3 $::flow_dir/crossing_detours.py --def $::stage_dir/14_route.def --layers $layers] "\n"]
  set places [cell_places]
  global_route -start_incremental
  set moved {}
  set worst 0
  foreach line $runs {
    lassign $line net_name launch_name run_x
    # A crossing parted from a shared track has left the run of the routed layout
    if {$net_name in $::parted_nets} {
      continue
    }
    set inst [$block findInst $launch_name]
    if {$inst eq "NULL"} {
      error "no launch buffer $launch_name of $net_name"
    }
    set box [[$inst findITerm Y] getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2 - $run_x}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) <= $limit || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $offset}] $y
    lappend moved $inst
    puts [format "%s: launch buffer %s %.1f um off its run at x = %.2f um, put under it" $net_name $launch_name \
      [expr {double($offset) / $dbu}] [expr {double($run_x) / $dbu}]]
  }

  # Put the landing buffers off their runs under them too
  # A landing buffer that stands to the side of its run takes the wire's detour ahead of its own
  # pin: cross_land3964, 45.9 um beside the channel run of its crossing, read 341.2 ps at SS
  # against the 320 ps limit at sign-off, and with buffers moved only beyond 20 um cross_land7008
  # (landing buffer 11 um off) and cross_land7626 (launch buffer 7.4 um off) still read 336.2 and
  # 320.4 ps (slice-place-20), so the level's limit is 5 um.
  foreach line $runs {
    lassign $line net_name launch_name run_x
    if {$net_name in $::parted_nets} {
      continue
    }
    set inst ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[string match cross_land* [[$iterm getInst] getName]]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      error "no landing buffer on $net_name"
    }
    set box [[$inst findITerm A] getBBox]
    set offset [expr {([$box xMin] + [$box xMax]) / 2 - $run_x}]
    if {abs($offset) <= $limit || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $offset}] $y
    lappend moved $inst
    puts [format "%s: landing buffer %s %.1f um off its run at x = %.2f um, put under it" $net_name [$inst getName] \
      [expr {double($offset) / $dbu}] [expr {double($run_x) / $dbu}]]
  }
  puts [format "%d buffers of %d crossings more than %.1f um off their runs (largest launch offset %.1f um)" [llength $moved] \
    [llength $runs] [backend route crossing_detour_um] [expr {double($worst) / $dbu}]]
  if {$moved eq ""} {
    global_route -end_incremental
    return
  }
  legalize_and_route $moved $places straighten
  foreach inst $moved {
    set box [[$inst findITerm Y] getBBox]
    puts "[$inst getName] legalized with its output at x = [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] um"
  }
}

route_crossings_first
dict for {layer adjustment} [backend route adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
delay_early_leaves
marker_count [report_file fix_start.rpt]
part_shared_tracks [report_file fix_start.rpt]
straighten_crossings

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
