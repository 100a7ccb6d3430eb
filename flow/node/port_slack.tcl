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

# reference registers
foreach {clock reference} [list clk $core hclk $fabric] {
  set pin [lindex $reference end]
  puts [format "reference %-4s %s, mean arrival %.2f ps" $clock [get_full_name $pin] [mean_clock_arrival $clock]]
  report_arrival $pin
}

# worst slack by port group
# a group without a timed path on either side stops the script, since an
# empty group would read as met
proc worst_path {side selection} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$selection]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set scan_inputs [concat $core_scan_inputs [get_ports {scan_in[16]}]]
set scan_outputs [concat $core_scan_outputs [get_ports {scan_out[16]}]]
set groups [list \
  "chain in" [list [list -from $chain_inputs]] \
  "chain out" [list [list -to $chain_outputs]] \
  est [list [list -from $estimator_inputs] [list -to $estimator_outputs]] \
  ahb [list [list -from $fabric_inputs] [list -to $fabric_outputs]] \
  scan [list [list -from $scan_inputs] [list -to $scan_outputs]]]

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
puts "port slack at $corner, mode $mode"
puts [format "%-10s %9s %9s  %s" group setup hold "worst setup end, worst hold end"]
foreach {group selections} $groups {
  set row {}
  foreach side {max min} {
    set worst {}
    foreach selection $selections {
      set found [worst_path $side $selection]
      if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} {
        set worst $found
      }
    }
    if {![llength $worst]} {
      error "port slack: no $side path in the group $group"
    }
    lappend row $worst
  }
  lassign $row setup hold
  puts [format "%-10s %9.2f %9.2f  %s, %s" $group [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $hold 1]]
}
