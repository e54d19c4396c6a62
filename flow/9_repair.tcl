# Repair and detailed placement

source [file dirname [info script]]/common.tcl

open_stage 8_scan_stitch
connect_supplies
check_constrained 0

# Buffer every port
buffer_ports

# Hold each port buffer in the fenced strip that it was put in, or legalization throws it out
set block [ord::get_db_block]
set joined 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach bterm [$block getBTerms] {
      if {[$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        if {[$inst getGroup] eq "NULL" && ![$inst isBlock] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
}
puts "$joined port buffers joined the strips"

# Repair slew, load and fanout
set_max_fanout [setting place max_fanout] [current_design]
estimate_parasitics -placement
repair_design -case_ports
# Keep logic and pin order, so that equivalence checking stays short
repair_timing -setup -skip_pin_swap

# Repair again after timing moves
repair_design -case_ports

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies

save_stage 9_repair
