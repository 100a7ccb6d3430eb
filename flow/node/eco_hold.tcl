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

# chain-in port inputs
# hold buffers go onto the chain-in inputs before the tree has settled, and
# where the port registers' clock later comes earlier, an input can stay
# padded far past hold here and miss setup at SS. with NODE_PORT_TRIM each
# input gives back buffers, the one nearest its register first, while its
# hold slack stays above the margin.
if {[info exists ::env(NODE_PORT_TRIM)]} {
  set trim_margin 15.0
  set buffer_delay 12.0
  set trimmed 0
  set trimmed_ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match chain_in_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    set holds {}
    set endpoint ""
    while {$net ne "NULL" && $endpoint eq ""} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set endpoint [lindex $loads 0]
        break
      }
      if {[string match hold* [$inst getName]]} {
        lappend holds $inst
      }
      set net [[$inst findITerm Y] getNet]
    }
    if {$endpoint eq "" || ![llength $holds]} {
      continue
    }
    set pin [get_pins "[[$endpoint getInst] getName]/[[$endpoint getMTerm] getName]"]
    set removed 0
    foreach inst [lreverse $holds] {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack < $trim_margin + $buffer_delay} {
        break
      }
      remove_buffers [list [$inst getName]]
      incr removed
    }
    incr trimmed $removed
    incr trimmed_ports [expr {$removed > 0}]
  }
  puts "port trim: $trimmed hold buffers taken off $trimmed_ports chain-in inputs"
}

repair_timing -hold -hold_margin -0.01
detailed_placement
global_route -end_incremental
set reports $build/reports
detailed_route -output_drc $reports/eco_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $build/eco_hold.odb
write_def $build/eco_hold.def
