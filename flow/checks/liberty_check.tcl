set flow_dir [file join [file dirname [file dirname [info script]]] node]
set build $::env(NODE_BUILD)
set out $::env(LIBERTY_CHECK_OUT)
source $flow_dir/libs.tcl

foreach file [list $build/final.odb $build/final.spef $::env(NODE_SDC)] {
  if {![file readable $file]} {
    error "liberty check: no $file"
  }
}

# timed as the views are written: one corner, the node's parasitics and no
# driving cell on the ports
read_db $build/final.odb
read_spef $build/final.spef
set ::PORT_DRIVERS 0
set ::clock_tree_built 1
read_sdc $::env(NODE_SDC)
file mkdir $out
write_sdc $out/constraints.sdc

set clocks [lmap clock [all_clocks] {get_name $clock}]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

set table [open $out/flow.tsv w]
puts $table [join {corner port direction clock check transition figure_ps endpoint path_delay} "\t"]
proc row {port direction clock check transition figure endpoint path_delay} {
  puts $::table [join [list $::corner $port $direction $clock $check $transition \
    [format %.3f [expr {$figure * 1e12}]] $endpoint $path_delay] "\t"]
}

# ports and their directions, from the database
foreach port [concat $inputs $outputs] {
  row [get_full_name $port] [get_property $port direction] - port - 0 - 0
}
foreach name $clock_ports {
  row $name input - clock - 0 - 0
}

# input setup and hold against each clock
# every input arrives at the clock's edge at the port, so the figure is the
# data arrival less the capture clock's latency, plus the library check. the
# latency is taken from the capture clock's arrival, because a bound set with
# -ignore_clock_latency leaves it out of the path's own required time.
set paths 5
foreach clock $clocks {
  foreach other $clocks {
    unset_input_delay -clock $other $inputs
  }
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach check {setup hold} delay {max min} {
      foreach transition {rise fall} {
        set worst {}
        foreach end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $delay \
            -group_path_count $paths -endpoint_path_count 1] {
          set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
          if {$check eq "setup"} {
            set figure [expr {[$end data_arrival_time] - $latency + [$end margin]}]
          } else {
            set figure [expr {$latency - [$end data_arrival_time] + [$end margin]}]
          }
          if {![llength $worst] || $figure > [lindex $worst 0]} {
            set worst [list $figure [get_full_name [get_property $end endpoint]] [$end is_path_delay]]
          }
        }
        if {[llength $worst]} {
          row $name input $clock $check $transition {*}$worst
        }
      }
    }
  }
}

# clock to output
# every clock rises at time 0, so a path's arrival at the port is its
# clock-to-output time
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    error "liberty check: clock [get_name $clock] does not rise at 0"
  }
}
foreach clock $clocks {
  foreach other $clocks {
    unset_output_delay -clock $other $outputs
  }
  set_output_delay 0 -clock $clock $outputs
  foreach port $outputs {
    set name [get_full_name $port]
    foreach check {late early} delay {max min} {
      foreach transition {rise fall} {
        set ends [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          set end [lindex $ends 0]
          row $name output $clock $check $transition [$end data_arrival_time] \
            [get_full_name [get_property $end startpoint]] [$end is_path_delay]
        }
      }
    }
  }
}
close $table
puts "liberty check: $corner timed, [llength $inputs] inputs and [llength $outputs] outputs"
