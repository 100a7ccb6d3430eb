# output budgets
# for an output delay with a reference pin, the sign-off's timer counts the
# pin's late clock arrival for setup and its early one for hold, with no
# reconvergence credit. this timer takes them the other way round, and read
# the chain outputs 30 to 50 ps short of the sign-off at SS. each output
# delay is therefore set again against the ideal edge, moved by the arrival
# that the sign-off counts, once the SDC and the parasitics are read. both
# clocks rise at 0, so an arrival is the latency.
#
# a session with several corners names the scene of the late arrival and the
# scene of the early one in output_scenes
if {![info exists output_scenes]} {
  set output_scenes {{} {}}
}
proc reference_arrivals {pin scene} {
  set command [list report_arrival -digits 6]
  if {$scene ne ""} {
    lappend command -scene $scene
  }
  with_output_to_variable text [concat $command [list $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

foreach {reference ports budget} [list $core $chain_outputs $chain_budget $core $estimator_outputs $estimator_budget \
    $core $core_scan_outputs $core_scan_budget $fabric $fabric_outputs $fabric_budget \
    $fabric [get_ports {scan_out[16]}] $fabric_scan_budget] {
  set clock [lindex $reference 1]
  lassign [reference_arrivals [lindex $reference end] [lindex $output_scenes 0]] - late
  lassign [reference_arrivals [lindex $reference end] [lindex $output_scenes 1]] early -
  set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
  set_output_delay -clock $clock -min [expr {-$early}] $ports
}
