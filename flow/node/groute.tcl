set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
source $flow_dir/constraints.tcl
set build $::env(NODE_BUILD)

read_db $build/cts.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# global route
# signals stay on M2 to M7, since M8 and M9 carry the mesh and the tiles'
# own obstructions reach M6, so the top crosses them on M7 alone. the grid's
# straps count as blockages already, so the adjustment keeps only a little
# room for vias and pin access.
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.1
global_route -congestion_report_file $reports/congestion.rpt -verbose
write_db $build/groute.odb

# timing repair on the global routes
# no repair_design here: on the routes over the tiles it buffered some 21,000
# nets for edge rates that no limit asks for, and the incremental route then
# detoured the rest. a second round repairs what the rerouting moved.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
for {set round 0} {$round < 2} {incr round} {
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 8
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
check_placement -verbose

# reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
foreach role $corners {
  report_checks -path_delay min_max -scenes $role -format end -group_path_count 3 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_usage

write_db $build/groute_repaired.odb
