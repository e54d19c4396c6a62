# Taps and tie cells

source [file dirname [info script]]/common.tcl

open_stage 4_grid

set tap [setting taps master]
set halo [setting macros halo_um]
tapcell -distance [setting taps distance_um] -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $halo -halo_width_y $halo

# Separate tie cells
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout -separation 0.5 $tie
}
connect_supplies

save_stage 5_taps
