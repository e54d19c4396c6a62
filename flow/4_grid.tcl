# Power grid

source [file dirname [info script]]/common.tcl

open_stage 3_pins
connect_supplies

# Cut rows at macro halos
set halo [setting macros halo_um]
cut_rows -halo_width_x $halo -halo_width_y $halo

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
if {[llength $block_cells]} {
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells [lsort -unique $block_cells]
  add_pdn_connect -grid blocks -layers [setting grid block_connect] {*}[cut_spacing [lindex [setting grid block_connect] 1]]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
