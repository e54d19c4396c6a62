# Setup repair of the place-and-route tool's own that leaves every placed cell where it stands

# Repair setup by sizing and buffering alone
proc repair_setup_in_place {margin} {
  repair_timing -setup -skip_pin_swap -skip_cell_moves -setup_margin $margin
}
