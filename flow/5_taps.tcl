# Taps and tie cells

source [file dirname [info script]]/common.tcl

open_stage 4_grid

set tap [setting taps master]
set halo [setting macros halo_um]
# The grid stage cut the rows already; where a strip's rows run up to the banks (4_grid.tcl), a
# vertical halo here would cut those rows again
set halo_y [expr {[dict exists $settings floorplan strip_rows_to_blocks] ? 0 : $halo}]
tapcell -distance [setting taps distance_um] -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $halo -halo_width_y $halo_y

# Separate tie cells
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout -separation 0.5 $tie
}
connect_supplies

save_stage 5_taps
