set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
source $flow_dir/constraints.tcl
set build $::env(NODE_BUILD)

read_db $build/floorplan.odb
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# the top's own cells fill a few percent of the core, so a low target keeps
# each block near its pins instead of spreading it over the whole outline.
# the placer judges congestion at a higher adjustment than the global route
# (0.1), so that the mouths of the slots and of the gaps between tiles keep
# room for the wires that turn there
set_global_routing_layer_adjustment M2-M7 0.3
global_placement -timing_driven -routability_driven -density 0.5 -routability_target_rc_metric 0.8
write_db $build/global_place.odb

# spare cells, where the design asks for them
if {[info exists ::env(NODE_SPARES)]} {
  source $::env(NODE_SPARES)
}

# scan chains
source $flow_dir/scan_stitch.tcl
global_connect
write_db $build/stitched.odb

# repair and legalization
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# port nets
# each port keeps one buffer of its own beside it. the later repairs would
# otherwise hang logic straight on an input's net (an AND gate on hresetn
# beside its buffer, after the tree stage), so the nets between the ports and
# their buffers are frozen here.
set clock_ports {clk hclk}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $clock_ports [$bterm getName]] < 0} {
    $net setDoNotTouch 1
  }
}
write_db $build/resized.odb

# timing repair at the slow corner
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_cell_usage -verbose > $reports/place_cells.rpt
report_net scan_en > $reports/place_scan_en.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage

write_db $build/placed.odb
write_def $build/placed.def
