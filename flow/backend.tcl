# Shared setup after placement

source [file join [file dirname [info script]] common.tcl]
set backend [exec python3 $flow_dir/settings.py $::env(FLOW_BACKEND)]

proc backend {args} {
  return [dict get $::backend {*}$args]
}

# Repair setup after the tree, with cells held in place where the level asks for it
# At the top, timing repair moved cells of the strips across a bank into the spine, landing
# buffers of crossings among them, and their wires then took tracks over the banks that the
# crossings need (slice-route-4).
source [file join [file dirname [info script]] .. tools repair_setup.tcl]
source [file join [file dirname [info script]] .. tools route_priority.tcl]
proc repair_setup {} {
  if {[dict exists $::backend repair keep_placed] && [backend repair keep_placed]} {
    repair_setup_in_place [backend repair setup_margin_ps]
  } else {
    repair_timing -setup -skip_pin_swap -setup_margin [backend repair setup_margin_ps]
  }
}

# List the libraries of one process corner, macros included
proc corner_libraries {process} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $::macro_masters {
    lappend files $::platform/lib/NLDM/$macro.lib
  }
  foreach lib [block_libraries $process] {
    lappend files $lib
  }
  return $files
}

# List the hardened blocks' timing views of one process corner
proc block_libraries {process} {
  set files {}
  if {[info exists ::env(FLOW_BLOCK_LIBS)]} {
    foreach lib $::env(FLOW_BLOCK_LIBS) {
      if {[string match *_[string tolower $process].lib $lib]} {
        lappend files $lib
      }
    }
  }
  return $files
}

# Read a block's clock insertion from its view, midway between earliest and latest sink, in ps
# The first entry of each table is taken, which is for the sharpest clock edge at the block pin.
proc block_latency {master process} {
  foreach lib [block_libraries $process] {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regexp "cell \\(\"?$master\"?\\)" $text]
        && [regexp {min_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text -> early]
        && [regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text -> late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return 0.0
}

# Open a stage at its corners
proc open_corners {name corners {sdc ""}} {
  read_db $::stage_dir/$name.odb
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach lib [corner_libraries $process] {
      read_liberty -corner $corner $lib
    }
  }
  read_constraints $sdc
}

proc sdc_path {name} {
  return [file join [file dirname $::env(FLOW_SDC)] $name]
}

# Time one clock pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
  sta::with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# List the hardened blocks that stay on the clock net for the tree builder
proc tree_masters {} {
  if {[dict exists $::backend cts tree_masters]} {
    return [backend cts tree_masters]
  }
  return {}
}

# Report insertion and skew over flops and macro clock pins
# A hardened block counts as its clock pin's arrival plus the insertion that its view gives.
proc report_tree {corner file} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set latency 0.0
    if {[lsearch -exact [tree_masters] [$master getName]] >= 0} {
      set kind block
      set latency [block_latency [$master getName] [dict get [backend corners] $corner]]
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      set kind flop
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm isClocked]} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
          continue
        }
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
          dict lappend arrivals $kind [list [expr {$time + $latency}] [get_full_name $pin]]
        }
      }
    }
  }
  set stream [open $file a]
  set all {}
  dict for {kind list} $arrivals {
    set sorted [lsort -real -index 0 $list]
    set times [lmap entry $sorted {lindex $entry 0}]
    set all [concat $all $times]
    set line [format "%s %-5s %5d sinks  earliest %6.1f ps (%s)  latest %6.1f ps (%s)  mean %6.1f ps" $corner $kind \
      [llength $times] [lindex $times 0] [lindex $sorted 0 1] [lindex $times end] [lindex $sorted end 1] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    puts $line
    puts $stream $line
  }
  set all [lsort -real $all]
  set line [format "%s all   insertion %6.1f ps  skew %6.1f ps" $corner [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  puts $line
  puts $stream $line
  close $stream
  return [list [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
}

# Route the bank crossings first and short
# Each crossing may run at most its pins' span and a margin, ahead of every other net, so that no
# other net pushes it into a detour at its ends. Routed among the rest, the crossings with the
# slowest edges had taken up to 1.4 kOhm of steps through M4 to M6 beside their launch buffers,
# ahead of the whole wire's capacitance (slice-route-5, slice-route-6).
proc route_crossings_first {} {
  if {![dict exists $::backend route crossing_length_margin_um]} {
    return
  }
  set margin [backend route crossing_length_margin_um]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {![string match cross_wire* [$net getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    route_net_first [get_nets [$net getName]] [format %.1f [expr {$span + $margin}]]
    incr count
  }
  puts "$count crossings routed first, each at most its span and $margin um"
}
