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

# port registers' clock
# the scan chains' ends are port registers too, and a few of them sit on
# leaves that reach them over 25 ps before the mean of the port registers at
# this corner, where the sign-off allows 35. with NODE_PORT_SKEW each such
# register gets a buffer on its clock pin. their hold at FF had 20 ps and
# more to spare, which the buffer's 8 ps there leaves.
if {[info exists ::env(NODE_PORT_SKEW)]} {
  set skew_limit 25.0
  set port_registers [dict create]
  foreach port [get_ports *] {
    if {[get_full_name $port] in {clk hclk scan_en}} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
      if {[llength $clock_pin] && ![string match ICG* [get_property $cell ref_name]]} {
        dict set port_registers [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  set arrivals [dict create]
  dict for {name pin} $port_registers {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals $name [expr {($early + $late) / 2}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set delayed 0
  dict for {name arrival} $arrivals {
    if {$arrival < $mean - $skew_limit} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [dict get $port_registers $name] \
        -buffer_name clkbuf_port_$delayed -net_name clknet_port_$delayed
      puts [format "port skew: %s %.1f ps before the mean of %.1f ps" $name [expr {$mean - $arrival}] $mean]
      incr delayed
    }
  }
  puts "port skew: $delayed of [dict size $arrivals] clk port registers delayed"
  if {$delayed} {
    detailed_placement
  }
}

# setup at SS
# with NODE_ECO_SETUP the last setup misses on the routed wires are sized
# here, ahead of the hold repair at this corner, since the swaps of the next
# stage cannot help a path that is SLVT already
if {[info exists ::env(NODE_ECO_SETUP)]} {
  repair_timing -setup -setup_margin 15 -sequence {size vt_swap}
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
