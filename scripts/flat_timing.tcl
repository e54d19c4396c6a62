# Flat timing of the slice

# Take the run's settings
set top_dir $::env(FLAT_TOP_DIR)
set bank_dir $::env(FLAT_BANK_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc_file $::env(FLAT_SDC)
set liberty_files $::env(FLAT_LIBERTY)
set out_dir $::env(FLAT_OUT)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
file mkdir $out_dir
puts "flat timing: mode $mode, corner $corner"

# Check that every input is there
set top_netlist [file join $top_dir layout final.v]
set bank_netlist [file join $bank_dir layout final.v]
set top_spef [file join $top_dir parasitics $corner.spef]
set bank_spef [file join $bank_dir parasitics $corner.spef]
set missing 0
foreach input [concat $liberty_files [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc_file]] {
  if {![file readable $input]} {
    puts "FAIL missing file: $input"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# Read the cells and both levels' netlists
suppress_msg 1212
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $bank_netlist
read_verilog $top_netlist
link_design l2s_slice

# Count instances without a timing model
# A bank netlist that fails to link leaves u_bankB as a black box, so the banks are looked up by name as well.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
foreach bank $banks {
  set found [get_cells -quiet $bank]
  if {$found eq "" || [get_property $found ref_name] ne "l2s_bank"} {
    lappend unlinked $bank
  }
}
set unlinked [lsort -unique $unlinked]
puts "unlinked instances: [llength $unlinked]"
foreach name [lrange $unlinked 0 19] {
  puts "  unlinked: $name"
}

# Read the parasitics of the top and of each bank copy
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}

# Read the top's constraints for the mode
# The helper that the constraints source places the port budgets at the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Keep the bank's own 10% on its macros
# The top's constraints derate the bank's timing view by 10%, which has no cells to act on once the bank is
# read flat. The bank's constraints derate its macros by 10%, because each has one view for every corner.
set bank_macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $bank_macros
set_timing_derate -late 1.10 -cell_delay $bank_macros

# Count nets without parasitics
# Drivers that reach no load, such as unread input ports and macro outputs, have no wire and are only listed.
# A full adder's CON output still has a cell arc to its SN output, so only wire arcs count as loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set unloaded 0
set partial 0
set section ""
set listing [open [file join $out_dir unannotated.rpt] w]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    incr partial
    puts $listing "partly annotated $name"
    continue
  }
  set pin [sta::find_pin $name]
  set loaded 1
  set vertex [expr {$pin eq "NULL" ? "" : [lindex [$pin vertices] 0]}]
  if {$vertex ne ""} {
    set loaded 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        set loaded 1
      }
    }
    $edges finish
  }
  if {$loaded} {
    incr unannotated
    puts $listing "unannotated $name"
  } else {
    incr unloaded
    puts $listing "no load $name"
  }
}
if {$section eq ""} {
  puts "FAIL no parasitic annotation report"
  set unannotated -1
}
close $listing
puts "unannotated drivers: $unannotated, partially unannotated: $partial, drivers without a load: $unloaded"
if {[info exists ::flat_load_only]} {
  return
}

# Report the worst paths
sta::redirect_file_begin [file join $out_dir setup.rpt]
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end
sta::redirect_file_begin [file join $out_dir hold.rpt]
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# Report the worst slack and its endpoints
# Each search frees the paths of the one before, so each list is printed before the next search.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "setup slack: %.1f ps, total negative %.1f ps" $setup_slack $setup_total]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] 0 $path_count-1] {
  puts [format "  setup %.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "hold slack: %.1f ps, total negative %.1f ps" $hold_slack $hold_total]
foreach path [lrange [find_timing_paths -path_delay min -group_path_count $path_count -sort_by_slack] 0 $path_count-1] {
  puts [format "  hold %.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Write the figures for the driver
set figures [open [file join $out_dir figures.txt] w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "setup_slack_ps $setup_slack"
puts $figures "setup_total_ps $setup_total"
puts $figures "hold_slack_ps $hold_slack"
puts $figures "hold_total_ps $hold_total"
puts $figures "unlinked [llength $unlinked]"
puts $figures "unannotated $unannotated"
puts $figures "partially_unannotated $partial"
puts $figures "unloaded $unloaded"
close $figures

# Judge the run
set failed 0
if {[llength $unlinked]} {
  puts "FAIL [llength $unlinked] unlinked instances"
  set failed 1
}
if {$unannotated != 0 || $partial != 0} {
  puts "FAIL $unannotated drivers without parasitics and $partial partly without"
  set failed 1
}
if {$setup_slack < 0} {
  puts [format "FAIL setup slack %.1f ps in %s at %s" $setup_slack $mode $corner]
  set failed 1
}
if {$hold_slack < 0} {
  puts [format "FAIL hold slack %.1f ps in %s at %s" $hold_slack $mode $corner]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS flat timing in $mode at $corner"
exit 0
