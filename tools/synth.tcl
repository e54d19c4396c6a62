# Synthesis of one level

# Take the level, the output folder, the sources and any parameter overrides
set level [lindex $argv 0]
set out [lindex $argv 1]
set sources {}
set parameters {}
foreach word [lrange $argv 2 end] {
  if {[string match *=* $word]} {
    lappend parameters $word
  } else {
    lappend sources $word
  }
}
file mkdir $out
set_thread_count 4

# Read the slow corner, cells before macros, since the first library sets the units
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach threshold {RVT LVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib
  lappend libraries $kit/asap7sc7p5t_INVBUF_${threshold}_SS_nldm_220122.lib.gz
  lappend libraries $kit/asap7sc7p5t_SIMPLE_${threshold}_SS_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_AO_${threshold}_SS_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_OA_${threshold}_SS_nldm_211120.lib.gz
}
if {$level eq "l2s_bank"} {
  set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
} else {
  set macros {fakeregfile_128x64}
}
foreach macro $macros {
  lappend libraries $kit/$macro.lib
}
read_liberty {*}$libraries

# Bar cells that layout can't take
# Scan insertion swaps every flop for SDFH, so only flops with that twin may stand. DFFASRHQNx1 stays,
# because the reset synchronizers need its asynchronous clear and are kept out of the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# Read the design
set read_options [list -top $level]
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
if {$level eq "l2s_slice"} {
  lappend read_options -blackbox l2s_bank
}
read_rtl {*}$read_options {*}$sources
if {$level eq "l2s_bank"} {
  set_reset_inputs core_rst_n
} else {
  set_reset_inputs {core_rst_n fabric_rst_n}
}

# Keep every register of the RTL under its own name and polarity, as the sign-off rtl check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# Keep the instantiated clock gates, also those that are always enabled
set clock_gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Constrain the functional mode
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize -stages $out/stages
write_netlist $out/synth.v
write_reference $out/reference.v

# Report
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt

set cell_count 0
set flop_count 0
set async_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq "l2s_bank"} {
    continue
  }
  set area [get_property [get_lib_cells */$master] area]
  if {$master in $macros} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* $master]} {
    incr flop_count
  }
  if {[string match DFFASRHQN* $master]} {
    incr async_count
  }
  if {[string match *_SL $master]} {
    incr slvt_count
  }
}
set summary [format "%s: %d cells, %d flops (%d with asynchronous clear), %.1f um2 of cells, %.1f um2 of macros, SLVT %.1f%% of cells" \
  $level $cell_count $flop_count $async_count $cell_area $macro_area [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
puts $summary
set handle [open $out/summary.txt w]
puts $handle $summary
close $handle
