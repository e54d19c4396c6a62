# Constraints of a routed level for one mode, as plain SDC

source [file join [file dirname [info script]] backend.tcl]

# Open the routed level at the flow's corners, with the parasitics read before the constraints
# The port budgets are set at the mean clock arrival when the constraints are read, so the
# clock tree must be timed on its extracted wires by then.
set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)
define_corners {*}[dict keys [backend corners]]
dict for {corner process} [backend corners] {
  foreach lib [corner_libraries $process] {
    read_liberty -corner $corner $lib
  }
}
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints and write them back with every variable and query resolved
set mode $::env(HANDOFF_MODE)
set source [sdc_path ${design}_$mode.sdc]
read_constraints $source
set_propagated_clock [all_clocks]
set sdc $::env(HANDOFF_OUT)/${design}_$mode.sdc
write_sdc $sdc.partial

# Drop the slow library's name from the input drivers, so that one file serves every corner
set stream [open $sdc.partial]
set text [read $stream]
close $stream
set drivers [regsub -all -- {-library \S+ (-lib_cell)} $text {\1} text]
set stream [open $sdc.partial w]
puts $stream "# Written by flow/18_sdc.tcl from $source on $::env(HANDOFF_DB)"
puts -nonewline $stream $text
close $stream
file rename -force $sdc.partial $sdc
puts "$sdc: $drivers input drivers, port budgets at [regexp -all -- {-reference_pin} $text] delays"
