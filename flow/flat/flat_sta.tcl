set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set node_netlist $::env(FLAT_NODE_NETLIST)
set node_spef $::env(FLAT_NODE_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set libraries $::env(FLAT_LIBERTY)
set sdc $::env(FLAT_RESOLVED_SDC)
set stage_file $::env(FLAT_STAGES)

foreach file [list $node_netlist $node_spef $tile_netlist $tile_spef $sdc $stage_file {*}$libraries] {
  if {![file readable $file]} {
    error "flat timing: no $file"
  }
}

# libraries and netlists
foreach library $libraries {
  read_liberty $library
}
read_verilog $node_netlist
read_verilog $tile_netlist
link_design qrd_node
set_cmd_units -time ps

# parasitics, the node's own and one copy of the tile's for each instance
set tiles [get_cells -filter "ref_name == qrd_tile" *]
if {![llength $tiles]} {
  error "flat timing: no instance of qrd_tile in $node_netlist"
}
read_spef $node_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# functional mode, resolved on the node alone, with propagated clocks. a name
# that matches nothing leaves its constraint out with a warning only, so every
# warning goes into the report.
set sdc_log ""
tee -quiet -variable sdc_log [list read_sdc $sdc]
set_propagated_clock [all_clocks]

# output budgets
# the sign-off counts a reference pin's late clock arrival for an output's
# setup and its early one for hold, with no reconvergence credit, and this
# timer takes them the other way round (the node's routed stage read its
# chain outputs 30 to 50 ps short at SS). each output delay is set again
# against the ideal edge, moved by the arrival that the sign-off counts.
proc reference_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "flat timing: no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}
set file [open $sdc]
set outputs 0
while {[gets $file line] >= 0} {
  if {![string match set_output_delay* $line]} {
    continue
  }
  if {![regexp {^set_output_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
      $line -> value clock kind reference port]} {
    error "flat timing: output delay not read: $line"
  }
  if {![info exists arrivals($reference)]} {
    set arrivals($reference) [reference_arrivals [get_pins $reference]]
  }
  lassign $arrivals($reference) early late
  if {$kind eq "max"} {
    set_output_delay -clock $clock -max [expr {$value - $late}] [get_ports $port]
  } else {
    set_output_delay -clock $clock -min [expr {$value - $early}] [get_ports $port]
  }
  incr outputs
}
close $file
if {!$outputs} {
  error "flat timing: no output delay in $sdc"
}

set report [open $out/timing.rpt w]
puts $report "### corner $corner"
puts $report "### tiles [llength $tiles]"
puts $report "### sdc"
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    puts $report [string trim $line]
  }
}

proc section {key command} {
  uplevel 1 [list with_output_to_variable ::section_text $command]
  puts $::report "### $key"
  puts $::report [string trim $::section_text]
}

# drivers without parasitics, for the top and for each tile
section annotation {report_parasitic_annotation}
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set tile_names [lmap tile $tiles {get_full_name $tile}]
set missing [dict create top 0]
foreach name $tile_names {
  dict set missing $name 0
}
foreach line [split [string map [list "\\" ""] $listing] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match {Found *} $line]} continue
  set part [lindex [split $line /] 0]
  dict incr missing [expr {$part in $tile_names ? $part : "top"}]
}
puts $report "### unannotated"
puts $report "top [dict get $missing top] [llength [get_cells *]]"
foreach name $tile_names {
  set pattern [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
  puts $report "$name [dict get $missing $name] [llength [get_cells $pattern/*]]"
}

# worst slack of all paths and of the paths across the tile boundary
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set tile_registers {}
foreach register [all_registers -cells] {
  if {[lindex [split [get_full_name $register] /] 0] in $tile_names} {
    lappend tile_registers $register
  }
}
foreach {check delay} {setup max hold min} {
  section "all $check" {report_checks -path_delay $delay -format end -digits 3}
  section "node_to_tile $check" {report_checks -path_delay $delay -through $tile_inputs -format end -digits 3}
  section "tile_to_node $check" {report_checks -path_delay $delay -through $tile_outputs -format end -digits 3}
  section "inside_tiles $check" \
    {report_checks -path_delay $delay -from $tile_registers -to $tile_registers -format end -digits 3}
}

# latency stages, as the netlist trace found them
set stages [open $stage_file r]
while {[gets $stages line] >= 0} {
  lassign [split $line "\t"] path tile stage start_count end_count starts ends
  set from [get_cells $starts]
  set to [get_pins $ends]
  if {[llength $from] != $start_count || [llength $to] != $end_count} {
    error "flat timing: $path tile $tile stage $stage names [llength $from] of $start_count starts and\
      [llength $to] of $end_count ends"
  }
  foreach {check delay} {setup max hold min} {
    section "$path $tile $stage $check" \
      {report_checks -path_delay $delay -from $from -to $to -format summary -digits 3}
  }
}
close $stages
puts $report "### end"
close $report

# worst paths in full, for reading
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
  > $out/worst_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
  > $out/worst_hold.rpt
report_checks -path_delay max -through $tile_outputs -format full_clock_expanded -digits 3 \
  > $out/tile_to_node_setup.rpt
report_checks -path_delay min -through $tile_inputs -format full_clock_expanded -digits 3 \
  > $out/node_to_tile_hold.rpt
