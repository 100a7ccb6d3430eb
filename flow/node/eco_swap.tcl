set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
set build $::env(NODE_BUILD)

read_db $build/eco.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# extracted routes with fill
read_spef $build/eco.spef
set ::clock_tree_built 1
read_sdc $::env(NODE_SDC)
source $flow_dir/eco_outputs.tcl
report_worst_slack -max -digits 1
report_tns -digits 1

# setup at SS by threshold swaps
# LVT and SLVT cells share footprints and pins, so the swaps move no wire.
# the margin covers the sign-off's own choice of reference register, whose
# arrivals lie within a fraction of a ps of this one's.
repair_timing -setup -setup_margin 1 -sequence vt_swap

# lockup latches
# a lockup latch that enters a tile opens on its branch's falling edge and
# can miss the tile's scan input by a few ps. repair leaves latches alone,
# since synthesis bars their flavours, so a latch on a failing path takes
# the SLVT latch of the same footprint here.
set swapped 0
set fast_latch [[ord::get_db] findMaster DLLx1_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "DLLx1_ASAP7_75t_L"} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Q] slack_max]
  if {$slack < 0} {
    $inst swapMaster $fast_latch
    incr swapped
  }
}
puts "lockup latches swapped to SLVT: $swapped"
if {$swapped} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

# slew at SS by threshold swaps
# a pin over its slew limit takes the SLVT flavour of its net's driver, which
# shares the footprint, so again no wire moves
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set swapped 0
foreach line [split $slew_report "\n"] {
  if {[string first VIOLATED $line] < 0} {
    continue
  }
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    error "slew report line not read: $line"
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} fast_name]} {
      $inst swapMaster [[ord::get_db] findMaster $fast_name]
      puts "slew at $pin_name: [$inst getName] $master to $fast_name"
      incr swapped
    }
  }
}
puts "drivers swapped to SLVT for slew: $swapped"
if {$swapped} {
  report_check_types -max_slew -violators
  report_worst_slack -max -digits 1
  report_tns -digits 1
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# router check
set reports $build/reports
detailed_route -check_only -output_drc $reports/final_drc.rpt
