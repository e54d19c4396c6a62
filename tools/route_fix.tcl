# Commands of the place-and-route tool's own that the ECO stage of the routed database uses
# (flow/14_fix.tcl); the stage itself keeps to OpenROAD's commands

# Mend the router's markers in place, with the wiring around them held
proc mend_in_place {} {
  finish_route
}

# Extract the routed wires into the timer, not only for SPEF
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Repair slew and load on extracted wires, route the repairs and extract again
proc repair_on_wires {rules slew_margin_pct} {
  repair_routed_timing -rounds 2 -skip_hold -extract_args "-ext_model_file $rules" \
    -design_args "-slew_margin $slew_margin_pct"
}

# Repair setup alone on extracted wires, route the repairs and extract again
proc repair_setup_on_wires {rules margin_ps} {
  repair_routed_timing -rounds 2 -skip_hold -skip_design -extract_args "-ext_model_file $rules" \
    -setup_margin $margin_ps
}
