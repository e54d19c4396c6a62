# Floorplan

source [file dirname [info script]]/common.tcl

read_lefs
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

if {[dict exists $settings floorplan core_sites]} {
  # Core from the specification
  set sites [setting floorplan core_sites]
  set rows [setting floorplan core_rows]
} else {
  # Size the top around its blocks: two columns apart by the least gap that puts the east
  # column on the 0.432 um grid shared by sites and M5 tracks, two rows around the spine
  set block [[ord::get_db] findMaster [setting floorplan block_master]]
  set block_width [expr {[$block getWidth] / 1000.0}]
  set block_height [expr {[$block getHeight] / 1000.0}]
  set margin [setting floorplan core_margin_um]
  set east [expr {0.432 * ceil(($margin + $block_width + [setting floorplan block_gap_min_um]) / 0.432 - 1e-6)}]
  set sites [expr {round(($east - $margin + $block_width) / 0.054)}]
  set height [expr {[setting floorplan south_strip_um] + 2 * $block_height + [setting floorplan spine_um] + [setting floorplan north_strip_um]}]
  set rows [expr {round($height / 0.27)}]
  puts [format "blocks %.3f x %.3f um, east column at %.3f um, gap %.3f um" $block_width $block_height $east [expr {$east - $margin - $block_width}]]
}
initialize_floorplan -rows $rows -sites $sites -core_space [setting floorplan core_margin_um] -site asap7sc7p5t

# Tracks of the routed layers
set track_layers [setting floorplan track_layers]
set track_file [open $::platform/openRoad/make_tracks.tcl]
foreach line [split [read $track_file] "\n"] {
  if {[lsearch -exact $track_layers [lindex $line 1]] >= 0} {
    eval $line
  }
}
close $track_file

save_stage 1_floorplan
