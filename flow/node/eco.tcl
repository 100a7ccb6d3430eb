set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
set build $::env(NODE_BUILD)

read_db $build/eco_hold.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted routes
read_spef $build/eco_hold.spef
set ::clock_tree_built 1
read_sdc $::env(NODE_SDC)
source $flow_dir/eco_outputs.tcl
report_checks -path_delay min_max -format end -group_path_count 10 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold at SS
# the input budgets count from the SS reference register here, and the
# chain-in port registers come as close to hold at SS as at FF
global_route -start_incremental

# setup at SS
# with NODE_ECO_SETUP the last setup misses on the routed wires are sized
# here, ahead of the hold repair at this corner, since the swaps of the next
# stage cannot help a path that is SLVT already
if {[info exists ::env(NODE_ECO_SETUP)]} {
  repair_timing -setup -setup_margin 2 -sequence {size vt_swap}
}

repair_timing -hold -hold_margin -0.01
detailed_placement
global_route -end_incremental
set reports $build/reports
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill
# the empty rows of the southeast quarter take the widest spacer first, which
# keeps the instance count down
filler_placement [concat {*}[lmap vt $vts {list DECAPx10_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
write_db $build/eco.odb
write_def $build/eco.def
