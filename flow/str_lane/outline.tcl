source $::env(FLOW_GEOMETRY_TCL)

# cell area of the scan netlist
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { $area + [str_um [$master getWidth]] * [str_um [$master getHeight]] }]
}

# square core at the planned utilization
set side [str_snap_up [expr { sqrt($area * 100.0 / $::env(PLACE_UTILIZATION)) }] $::str_grid_y]
set margin $::str_core_margin
set die [expr { $side + 2 * $margin }]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $side }] [expr { $margin + $side }]]
set ::env(DIE_AREA) [list 0 0 $die $die]
utl::info FLW 902 [format "Partition outline: cell area %.1f um2 with scan, core %.2f um square, die %.2f um." \
  $area $side $die]
