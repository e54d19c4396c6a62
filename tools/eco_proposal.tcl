# Proposal of an ECO patch by the place-and-route tool's own netlist update
# update_netlist finds where the routed netlist must change to take on the patched one, but it also
# turns every scan flop back into the synthesized flop and drops the hold buffers. Only the netlist
# that it writes is used: flow/eco_cones.py takes from it the new gates and the moved gate inputs,
# and the ECO stage puts those into the signed-off database itself.

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(ECO_BASE_DIR)/final.odb
read_libraries
read_constraints

# Hold nothing in the scratch session, whose wiring is not kept: the update refuses to touch nets
# under dont_touch or with fixed wires, such as the top's bank crossings
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
update_netlist $::env(ECO_NETLIST)
write_verilog $::env(ECO_PROPOSAL)
