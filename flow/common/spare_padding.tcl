# one site each side of every spare keeps its pins reachable on M1 and M2.
# Padding lives in the session, so each stage that legalizes sets it again.
set spare_cells [get_cells -quiet spare_*]
if { [llength $spare_cells] } {
  set_placement_padding -instances $spare_cells -left 1 -right 1
}
