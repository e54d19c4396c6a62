# Power grid

source [file dirname [info script]]/common.tcl

open_stage 3_pins
connect_supplies

# Cut rows at macro halos
set halo [setting macros halo_um]
# A level whose strips run up to its banks drops the row slivers left in the gaps between the banks,
# which hold no cells and touch the banks' halos
if {[dict exists $settings floorplan strip_rows_to_blocks]} {
  cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 1.0
} else {
  cut_rows -halo_width_x $halo -halo_width_y $halo
}

# Give a strip its rows up to the banks beside it
# The row cut keeps the halo on every side of a macro. A strip that the level names takes its rows
# up to one row short of the banks' edge instead, where the banks face it with no pins: the halo
# there would leave the strip's last 2.16 um without rows. The row next to the edge stays out,
# because the bank's abstract blocks M1 and M2 up to its edge, and a row that ends there puts half
# of its rail into the bank (four router shorts with VSS in the trial).
if {[dict exists $settings floorplan strip_rows_to_blocks]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set first_row ""
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [$core yMin] && ($first_row eq "" || [lindex [$row getOrigin] 0] < [lindex [$first_row getOrigin] 0])} {
      set first_row $row
    }
  }
  set site [$first_row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set other_orient [expr {[$first_row getOrient] eq "R0" ? "MX" : "R0"}]
  set sites [expr {[$core dx] / $site_width}]
  foreach side [setting floorplan strip_rows_to_blocks] {
    set depth [expr {round([setting floorplan ${side}_strip_um] * $dbu)}]
    set band_halo [expr {round($halo * $dbu)}]
    if {$side eq "south"} {
      set y1 [expr {[$core yMin] + $depth - $band_halo}]
      set y2 [expr {[$core yMin] + $depth - $row_height}]
    } else {
      set y1 [expr {[$core yMax] - $depth + $row_height}]
      set y2 [expr {[$core yMax] - $depth + $band_halo}]
    }
    foreach row [$block getRows] {
      set y [lindex [$row getOrigin] 1]
      if {$y >= $y1 && $y < $y2} {
        odb::dbRow_destroy $row
      }
    }
    for {set y $y1} {$y < $y2} {incr y $row_height} {
      set orient [expr {(($y - [$core yMin]) / $row_height) % 2 == 0 ? [$first_row getOrient] : $other_orient}]
      odb::dbRow_create $block ROW_${side}_strip_$y $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
    }
    puts "$side strip: rows from [expr {double($y1) / $dbu}] to [expr {double($y2) / $dbu}] um laid across the core"
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins [setting grid pin_layer]
foreach layer [setting grid rails] {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
dict for {layer strap} [setting grid straps] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width_um] -spacing [dict get $strap spacing_um] \
    -pitch [dict get $strap pitch_um] -offset [dict get $strap offset_um]
}

# Space the cuts onto a layer above M6 wider than pdngen's own, as the rules ask
proc cut_spacing {upper} {
  if {[dict exists $::settings grid cut_pitch_um $upper]} {
    set pitch [setting grid cut_pitch_um $upper]
    return [list -cut_pitch [list $pitch $pitch]]
  }
  return {}
}

# Join strap layers
set stack [concat [setting grid rails] [dict keys [setting grid straps]]]
for {set k 1} {$k < [llength $stack]} {incr k} {
  set upper [lindex $stack $k]
  add_pdn_connect -grid core -layers [list [lindex $stack [expr {$k - 1}]] $upper] {*}[cut_spacing $upper]
}

# Sort macros and blocks by grid
set macro_cells {}
set narrow_cells {}
set block_cells {}
set narrow_width 0
if {[dict exists $settings grid narrow_macro_width_um]} {
  set narrow_width [expr {round([setting grid narrow_macro_width_um] * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set master [$inst getMaster]
  if {[dict exists $settings floorplan block_master] && [$master getName] eq [setting floorplan block_master]} {
    lappend block_cells [$master getName]
  } elseif {[$master getWidth] <= $narrow_width} {
    lappend narrow_cells [$master getName]
  } else {
    lappend macro_cells [$master getName]
  }
}

# Join macro supplies
if {[llength $macro_cells]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_cells] \
    -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid macros -layers [setting grid macro_connect]
}

# Strap narrow macros densely
# A macro of 8.36 um meets only one or two core straps on M5, and its supply current then crowds into
# their few vias up to M6. Own straps over the macro spread it over more vias. The core straps stop at
# this grid's halo, so it stays inside the row cut to let them reach the last rails beside the macro.
if {[llength $narrow_cells]} {
  set narrow_halo [setting grid narrow_macro_halo_um]
  define_pdn_grid -name narrow_macros -voltage_domains CORE -macro -cells [lsort -unique $narrow_cells] \
    -halo [list $narrow_halo $narrow_halo $narrow_halo $narrow_halo]
  dict for {layer strap} [setting grid narrow_macro_straps] {
    add_pdn_stripe -grid narrow_macros -layer $layer -width [dict get $strap width_um] \
      -spacing [dict get $strap spacing_um] -pitch [dict get $strap pitch_um] -offset [dict get $strap offset_um]
  }
  foreach pair [setting grid narrow_macro_connect] {
    add_pdn_connect -grid narrow_macros -layers $pair {*}[cut_spacing [lindex $pair 1]]
  }
}

# Join block supplies
# Where a strip's rows run up to the banks, the banks of that side keep no halo toward it, so that
# the grid reaches those rows. The supply grid cuts the core straps by a bank's halo in the bank's
# own frame, so a bank mirrored in y has its halo toward the strip at the top: given there, the M5
# straps stopped at 5.96 and 6.23 um, four rows short of the strip's last rail, and the sign-off's
# static IR drop read 19% at the crossing buffers of those rows (slice-place-21). Its row check
# goes by the die's frame, so the side of the bank toward the spine keeps no halo either; the rows
# there start 2.16 um from the bank, where the row cut ends them, and the straps end on their rails.
if {[llength $block_cells] && [dict exists $settings floorplan strip_rows_to_blocks]} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set sides [dict create south {} north {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $block_cells} {
      dict lappend sides [expr {[[$inst getBBox] yMin] < $middle ? "south" : "north"}] [$inst getName]
    }
  }
  dict for {side instances} $sides {
    if {$instances eq ""} {
      continue
    }
    set open [expr {$side in [setting floorplan strip_rows_to_blocks]}]
    set bottom [expr {$open ? 0 : $halo}]
    set top [expr {$open ? 0 : $halo}]
    define_pdn_grid -name blocks_$side -voltage_domains CORE -macro -instances $instances \
      -halo [list $halo $bottom $halo $top]
    add_pdn_connect -grid blocks_$side -layers [setting grid block_connect] {*}[cut_spacing [lindex [setting grid block_connect] 1]]
  }
} elseif {[llength $block_cells]} {
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells [lsort -unique $block_cells]
  add_pdn_connect -grid blocks -layers [setting grid block_connect] {*}[cut_spacing [lindex [setting grid block_connect] 1]]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
