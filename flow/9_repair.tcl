# Repair and detailed placement

source [file dirname [info script]]/common.tcl

open_stage 8_scan_stitch
connect_supplies
check_constrained 0

# Take out the buffers that timing-driven placement kept, because their chains run back and forth
# between the strips and the spine
if {[llength [[ord::get_db_block] getRegions]]} {
  remove_buffers
}

# Buffer every port
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}
buffer_ports

# Cross the banks straight
# No cell may stand over a bank, so a net between a strip and the spine gets a buffer at each bank
# edge, one above the other, and the wire between them stays as it is. Repair then buffers only
# inside the strip and the spine, and never leaves a chain of buffers that legalization splits
# between the two edges.
set crossings 0
set ::crossing_buffers {}
set north_strip ""
set south_strip ""
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  if {[$box yMin] > [[$block getCoreArea] yMin]} {
    set north_strip $box
  } else {
    set south_strip $box
  }
}
if {$north_strip ne "" && $south_strip ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round([setting macros halo_um] * $dbu)}]
  set spine_top [$core yMax]
  set spine_bottom [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting floorplan block_master]} {
      set box [$inst getBBox]
      if {[$box yMin] > [$core yMin] + [$core dy] / 2} {
        set spine_top [expr {min($spine_top, [$box yMin] - $halo)}]
      } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax] + $halo)}]
      }
    }
  }
  set crossing_cell [setting macros crossing_buffer]
  set launch_cell [setting macros crossing_launch_buffer]
  # Land the crossings clear of the band where the bank pins' wires leave the bank; landed at its
  # edge, their via stacks met those wires and the global route took them round to other columns
  set spine_inset [expr {round([setting macros crossing_spine_inset_um] * $dbu)}]

  # Row just inside the edge of one side that faces the other
  proc edge_row {side other} {
    if {$side eq "north"} {
      return [expr {[$::north_strip yMin] + 270}]
    } elseif {$side eq "south"} {
      return [expr {[$::south_strip yMax] - 540}]
    } elseif {$other eq "north"} {
      return [expr {$::spine_top - $::spine_inset}]
    }
    return [expr {$::spine_bottom + $::spine_inset}]
  }

  proc side_of {y} {
    if {$y >= [$::north_strip yMin]} {
      return north
    } elseif {$y < [$::south_strip yMax]} {
      return south
    }
    return spine
  }

  # Give each crossing a track of its own on the top layer over its banks
  # Over a bank only the top layer is open, and the wires can move sideways only in the strips.
  # Wires left to find their tracks crowded the columns above the port registers, and the router
  # ended with shorts between them and detours through the gap between the banks.
  set top_layer [[ord::get_db_tech] findLayer [lindex [setting floorplan signal_layers] 1]]
  lassign [[$block findTrackGrid $top_layer] getGridPatternX 0] track_origin track_count track_step
  set ::track_origin $track_origin
  set ::track_count $track_count
  set ::track_step $track_step
  set ::blocked_tracks [dict create]
  foreach supply [$block getNets] {
    if {![$supply isSpecial]} {
      continue
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
          continue
        }
        set first [expr {int(ceil(double([$box xMin] - $track_step - $track_origin) / $track_step))}]
        set last [expr {int(floor(double([$box xMax] + $track_step - $track_origin) / $track_step))}]
        for {set k $first} {$k <= $last} {incr k} {
          dict set ::blocked_tracks $k 1
        }
      }
    }
  }
  set ::used_tracks [dict create north {} south {}]
  proc crossing_track {side x} {
    set nearest [expr {round(double($x - $::track_origin) / $::track_step)}]
    for {set d 0} {$d < $::track_count} {incr d} {
      foreach k [list [expr {$nearest + $d}] [expr {$nearest - $d}]] {
        if {$k < 0 || $k >= $::track_count || [dict exists $::blocked_tracks $k]
            || [dict exists $::used_tracks $side $k]} {
          continue
        }
        dict set ::used_tracks $side $k 1
        return [expr {$::track_origin + $k * $::track_step}]
      }
    }
    error "no free track for a crossing near $x"
  }

  proc pin_y {iterm_or_bterm} {
    return [[$iterm_or_bterm getBBox] yMin]
  }

  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend pending $net
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]

    # Find the driver, and skip clocks
    set driver ""
    set loads {}
    set skip 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_clk fabric_clk}} {
        set skip 1
      }
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [list [pin_y $bterm] [[$bterm getBBox] xMin]]
      } else {
        lappend loads [list [side_of [pin_y $bterm]] [[$bterm getBBox] xMin] "" [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          set skip 1
        }
        set driver [list [pin_y $iterm] [[$iterm getBBox] xMin]]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list [side_of [pin_y $iterm]] [[$iterm getBBox] xMin] $iterm ""]
      }
    }
    if {$skip || $driver eq ""} {
      continue
    }
    lassign $driver driver_y driver_x
    set from [side_of $driver_y]

    # Group the loads on the far sides: a strip reaches the other strip through the spine
    set far [dict create]
    foreach load $loads {
      lassign $load side x iterm port
      if {$side eq $from || $iterm eq ""} {
        continue
      }
      set to [expr {$from eq "spine" ? $side : "spine"}]
      dict lappend far $to $load
    }
    dict for {to group} $far {
      set pins {}
      set xs {}
      foreach load $group {
        lassign $load side x iterm port
        lappend pins [get_pins [$iterm getName /]]
        lappend xs $x
      }
      # Run the vertical wire above the driver when it stands in a strip, else above the loads' middle
      if {$from eq "spine"} {
        set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
      } else {
        set x $driver_x
      }
      set side [expr {"north" in [list $from $to] ? "north" : "south"}]
      set x [crossing_track $side $x]
      set launch_y [edge_row $from $to]
      set land_y [edge_row $to $from]
      set land [insert_buffer -buffer_cell $crossing_cell -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($land_y) / $dbu}]] -buffer_name cross_land -net_name cross_land]
      set land [$block findInst [get_full_name $land]]
      set launch [insert_buffer -buffer_cell $launch_cell -load_pins [get_pins [[$land findITerm A] getName /]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($launch_y) / $dbu}]] -buffer_name cross_launch -net_name cross_wire]
      set launch [$block findInst [get_full_name $launch]]
      if {$side in [setting macros crossing_fixed_sides]} {
        lappend ::crossing_buffers [list [$launch getName] [$land getName] $x]
      }
      # Keep the launch buffer's size too: sized down for area, it left the wire over the bank
      # with edges of up to 550 ps at the slow corner. Its strength is set by the wire's own RC,
      # about 3.8 kOhm and 56 fF over a bank (specification, Top floorplan).
      set_dont_touch [get_nets [[[$launch findITerm Y] getNet] getName]]
      set_dont_touch [get_cells [$launch getName]]
      lappend pending [[$land findITerm Y] getNet]
      incr crossings
    }
  }
}
puts "$crossings bank crossings buffered at both edges"

# Repair slew, load and fanout
set_max_fanout [setting place max_fanout] [current_design]
estimate_parasitics -placement
repair_design -case_ports
# Keep logic and pin order, so that equivalence checking stays short
repair_timing -setup -skip_pin_swap

# Repair again after timing moves
repair_design -case_ports

# Put the crossings' buffers back over their tracks, where repair may have moved them, and fix them
# there once legal. Placement improvement had pulled landing buffers up to 40 um towards their
# loads, so that a wire ran part of its length off its track, often at its launch end, where the
# added resistance drives the whole wire's capacitance (slice-route-6). Over the south banks the
# fixed buffers crowded the strip's middle, and the global route there overflowed: only the sides
# that the level names are fixed.
foreach entry $::crossing_buffers {
  lassign $entry launch_name land_name x
  foreach name [list $launch_name $land_name] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setLocation $x [lindex [$inst getLocation] 1]
    }
  }
}

# Hold each new buffer in the fenced strip that repair put it in, or legalization throws it out
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {![dict exists $placed_before [$inst getName]] && [$inst getGroup] eq "NULL" && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "$joined new buffers joined the strips"

detailed_placement
set fixed 0
foreach entry $::crossing_buffers {
  foreach name [lrange $entry 0 1] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
}
puts "$fixed crossing buffers fixed over their tracks"
improve_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies

save_stage 9_repair
