set flow [file dirname [info script]]
set build $::env(TILE_BUILD)
source $flow/libs.tcl

read_verilog $build/synth.v
link_design qrd_tile
read_sdc $::env(TILE_SDC)

# core size
# the core holds the netlist at 68% once every flop has become its scan twin.
# its height is 0.82 of its width, so that two tiles and a channel fill the
# width of the node's southeast quarter and four tiles and three channels span
# the node's north half. the margin is a whole number of rows and sites.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization 0.68
set aspect 0.82
set row_height 0.270
set site_width 0.054
set margin 1.08
set core_height [expr {sqrt($cell_area / $utilization * $aspect)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($cell_area / $utilization / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# pins
# every signal pin lies on the bottom edge, which faces the node's spine in
# both placements (R0 above it, MX below it). the pins are spread evenly on
# M3 tracks, load bus first, then the unload bus, then control.
set order {}
foreach group {
  {in_valid in_beat[*] in_index[*] in_data[*] in_ready}
  {out_request out_grant out_valid out_beat[*] out_index[*] out_last out_data[*] sat_event}
  {clk rst_n scan_en scan_in[*] scan_out[*]}
} {
  foreach pattern $group {
    lappend order {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
}
if {[llength $order] != [llength [all_inputs]] + [llength [all_outputs]]} {
  error "pins: [llength $order] ordered against [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports"
}
set track_offset 0.009
set track_pitch 0.036
set first_track [expr {int(ceil((2.0 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($die_width - 2.0 - $track_offset) / $track_pitch))}]
set step [expr {($last_track - $first_track) / ([llength $order] - 1)}]
set track [expr {$first_track + (($last_track - $first_track) - $step * ([llength $order] - 1)) / 2}]
foreach name $order {
  place_pin -pin_name $name -layer M3 -location [list [expr {$track_offset + $track * $track_pitch}] 0] -force_to_die_boundary
  incr track $step
}
puts "pins: [llength $order] on M3, every $step tracks"

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
source $flow/pdn.tcl
source $flow/scan_swap.tcl

report_design_area
write_db $build/floorplan.odb
