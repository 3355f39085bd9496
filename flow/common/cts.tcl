source $::env(SPARE_PADDING_TCL)
# the platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M4 and above, which have under 20
set_wire_rc -clock -layer $::env(STR_CLOCK_LAYER)

if { [info exists ::env(STR_CTS_TCL)] } {
  source $::env(STR_CTS_TCL)
}
