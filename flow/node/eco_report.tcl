set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
set build $::env(NODE_BUILD)

read_db $build/final.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(NODE_SDC)
source $flow_dir/eco_outputs.tcl

# reports of this corner
set reports $build/reports
set suffix [string tolower $corner]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup_$suffix.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/final_hold_$suffix.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$suffix.rpt
report_clock_skew -digits 1 > $reports/final_skew_$suffix.rpt
report_checks -path_delay min_max -format end -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_cell_usage
