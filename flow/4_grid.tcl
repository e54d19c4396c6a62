# Power grid

source [file dirname [info script]]/common.tcl

open_stage 3_pins
connect_supplies

# Keep rows out of the macros' halos before the rails follow them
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
set stack [concat [setting grid rails] [dict keys [setting grid straps]]]
for {set k 1} {$k < [llength $stack]} {incr k} {
  add_pdn_connect -grid core -layers [list [lindex $stack [expr {$k - 1}]] [lindex $stack $k]]
}

# Join the macros' M4 supply bars to the straps above them
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_cells] \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers [setting grid macro_connect]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
