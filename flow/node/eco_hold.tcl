set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
set build $::env(NODE_BUILD)

read_db $build/route.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted routes
# the SDC is read once the parasitics are in, so that the port budgets count
# from the register that the sign-off picks at this corner
read_spef $build/route.spef
set ::clock_tree_built 1
read_sdc $::env(NODE_SDC)
source $flow_dir/eco_outputs.tcl
report_checks -path_delay min -format end -group_path_count 10 -digits 1
report_worst_slack -min -digits 1

# hold at FF
# the sign-off's hold check carries the SDC's 8 ps of hold uncertainty, so no
# margin is kept beyond it. a margin just under zero also keeps the repair
# from padding ends that already meet.
global_route -start_incremental
repair_timing -hold -hold_margin -0.01
detailed_placement
global_route -end_incremental
set reports $build/reports
detailed_route -output_drc $reports/eco_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/eco_hold.odb
write_def $build/eco_hold.def
