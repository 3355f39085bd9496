foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog $::env(NETLIST)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}

# a routed database is extracted, a placed one gets the placement estimate
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  set kind "extracted from the routing of $::env(DB) by OpenRCX"
} else {
  # clock wires as the level's flow estimates them, on the layer that carries them
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  estimate_parasitics -placement -spef_file $::env(SPEF)
  set kind "estimated from the placement of $::env(DB), clock wires on $::env(CLOCK_LAYER)"
}
set channel [open $::env(SPEF).kind w]
puts $channel $kind
close $channel
puts "flat_netlist: [file tail $::env(NETLIST)] written, parasitics $kind"
