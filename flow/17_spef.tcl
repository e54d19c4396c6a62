# Parasitics of a routed level for each corner

source [file join [file dirname [info script]] common.tcl]

read_db $::env(HANDOFF_DB)

# Extract and write each corner with its model of the kit's rules
foreach {corner model} $::env(HANDOFF_SPEF_MODELS) {
  define_process_corner -ext_model_index $model $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(HANDOFF_OUT)/${design}_$corner.spef
  write_spef $spef.partial
  file rename -force $spef.partial $spef
}
