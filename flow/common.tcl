# Shared stage setup

set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set stage_dir $::env(FLOW_DIR)
set settings [exec python3 $flow_dir/settings.py $::env(FLOW_SETTINGS)]
set design [dict get $settings design]
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}

proc setting {args} {
  return [dict get $::settings {*}$args]
}

proc read_lefs {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform/lef/$macro.lef
  }
  foreach lef [split [string trim [expr {[info exists ::env(FLOW_EXTRA_LEFS)] ? $::env(FLOW_EXTRA_LEFS) : ""}]]] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
}

# Slow corner libraries
proc read_libraries {} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $::macro_masters {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
  foreach lib [split [string trim [expr {[info exists ::env(FLOW_EXTRA_LIBS)] ? $::env(FLOW_EXTRA_LIBS) : ""}]]] {
    if {$lib ne ""} {
      read_liberty $lib
    }
  }
}

# Read constraints strictly
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  set log [report_file sdc_read.log]
  sta::redirect_file_begin $log
  read_sdc $sdc
  sta::redirect_file_end
  set stream [open $log]
  set unmatched [regexp -all -line {^.*(not found|does nothing).*$} [read $stream]]
  close $stream
  if {$unmatched} {
    error "$unmatched constraints match nothing, see $log"
  }
  source $::platform/setRC.tcl
  # Estimate clock wires on M5, where the tree will run, not at the platform's mixed value
  set_wire_rc -clock -layer M5
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  if {[dict exists $::settings floorplan layer_rc]} {
    dict for {layer resistance} [setting floorplan layer_rc] {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
  # Estimate signal wires on the layers that the level's long wires take, from the platform's values
  if {[dict exists $::settings floorplan estimate_layers]} {
    set stream [open $::platform/setRC.tcl]
    set layer_values [dict create]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        dict set layer_values $layer [list $resistance $capacitance]
      }
    }
    close $stream
    set options {}
    foreach {direction prefix} {horizontal h vertical v} {
      set layers [setting floorplan estimate_layers $direction]
      set resistance 0.0
      set capacitance 0.0
      foreach layer $layers {
        lassign [dict get $layer_values $layer] r c
        set resistance [expr {$resistance + $r / [llength $layers]}]
        set capacitance [expr {$capacitance + $c / [llength $layers]}]
      }
      lappend options -${prefix}_resistance $resistance -${prefix}_capacitance $capacitance
    }
    set_wire_rc -signal {*}$options
  }
  set_dont_use [setting place dont_use]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Open an earlier stage
proc open_stage {name {sdc ""}} {
  if {[file exists $::stage_dir/$name.odb]} {
    read_db $::stage_dir/$name.odb
  } else {
    read_lefs
    read_def $::stage_dir/$name.def
  }
  read_libraries
  read_constraints $sdc
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb.partial
  write_def $::stage_dir/$name.def.partial
  write_verilog $::stage_dir/$name.v.partial
  file rename -force $::stage_dir/$name.odb.partial $::stage_dir/$name.odb
  file rename -force $::stage_dir/$name.v.partial $::stage_dir/$name.v
  file rename -force $::stage_dir/$name.def.partial $::stage_dir/$name.def
}

# Stop on unconstrained endpoints
proc check_constrained {allow_scan_inputs} {
  set log [report_file unconstrained.log]
  sta::redirect_file_begin $log
  check_setup -verbose -unconstrained_endpoints
  sta::redirect_file_end
  set stream [open $log]
  set open_ends {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^  (\S+)$} $line -> pin] && !($allow_scan_inputs && [string match */SI $pin])} {
      lappend open_ends $pin
    }
  }
  close $stream
  if {[llength $open_ends]} {
    error "[llength $open_ends] unconstrained endpoints, for example [lrange $open_ends 0 4], see $log"
  }
}

# Stop on open supply pins
proc check_supplies {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "$open_pins supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Stop on illegal macros
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other x1 y1 x2 y2} $boxes {
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "[expr {[llength $boxes] / 5}] macros fixed inside the core, none overlapping"
}

proc report_file {name} {
  file mkdir $::stage_dir/reports
  return $::stage_dir/reports/$name
}
