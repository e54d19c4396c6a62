# Floorplan

source [file dirname [info script]]/common.tcl

read_lefs
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Size the core in whole rows and sites, as the specification derives it
initialize_floorplan -rows [setting floorplan core_rows] -sites [setting floorplan core_sites] -core_space [setting floorplan core_margin_um] -site asap7sc7p5t

# Add tracks of the routed layers only
set track_layers [setting floorplan track_layers]
set track_file [open $::platform/openRoad/make_tracks.tcl]
foreach line [split [read $track_file] "\n"] {
  if {[lsearch -exact $track_layers [lindex $line 1]] >= 0} {
    eval $line
  }
}
close $track_file

save_stage 1_floorplan
