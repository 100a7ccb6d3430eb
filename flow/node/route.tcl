set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
source $flow_dir/constraints.tcl
set build $::env(NODE_BUILD)

read_db $build/groute_repaired.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints
set reports $build/reports
file mkdir $reports

# detailed route
# the router is the one step that runs on eight threads
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set_thread_count 4
write_db $build/route.odb
