set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
set build $::env(NODE_BUILD)

read_verilog $build/synth.v
link_design qrd_node
read_sdc $::env(NODE_SDC)
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which the grid analysis refuses
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# macros in index order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {\[([0-9]+)} [$inst getName] -> index]} {
      error "no index in the name of [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

set tiles [instances_of qrd_tile]
set srams [instances_of fakeram7_64x256]
if {![llength $tiles] || [llength $srams] != 13} {
  error "expected the tiles and 13 SRAMs, found [llength $tiles] and [llength $srams]"
}
set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]

# placement grid
# macro origins sit on 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so that macro pins land on the top's tracks.
set grid_x 0.432
set grid_y 2.16
set margin 2.16
set channel 10.0
# each slot carries the pins of up to four SRAMs (over 2,000) out at its ends,
# so it is wider than the logic in it needs
set slot 28.0
set below_bank 15.12
set above_spine 25.92
set north_strip 12.96
set chain_end 60.0
set est_strip 40.0

source $flow_dir/bank.tcl

# tile arrays
# about two thirds of the tiles sit above the spine in two rows, the rest in
# the southeast quarter in one or two columns. of the splits that keep between
# half and four fifths of the tiles above the spine, the one with the smallest
# outline is taken.
set tile_count [llength $tiles]
set spine_height [expr {$below_bank + $bank_height}]
set north_height [expr {$spine_height + $above_spine + $channel + 2 * $tile_height + $north_strip}]
set best {}
for {set north_columns 1} {2 * $north_columns <= $tile_count} {incr north_columns} {
  set north_count [expr {2 * $north_columns}]
  set south_count [expr {$tile_count - $north_count}]
  if {$north_count < $tile_count / 2.0 || $north_count > $tile_count * 0.8} {
    continue
  }
  foreach south_columns {1 2} {
    set south_rows [expr {($south_count + $south_columns - 1) / $south_columns}]
    set north_width [expr {$north_columns * $tile_width + ($north_columns - 1) * $channel}]
    set south_width [expr {$south_columns * $tile_width + ($south_columns - 1) * $channel}]
    set core_width [tcl::mathfunc::max $north_width [expr {$bank_width + 2 * $chain_end}] \
      [expr {2 * ($south_width + $est_strip + $margin)}]]
    set half_width [snap [expr {$core_width / 2 + $margin + $grid_x}] $grid_x]
    set south_height [expr {$channel + $south_rows * $tile_height + ($south_rows - 1) * $channel}]
    set half_height [snap [expr {max($north_height, $south_height - 2 * $margin) + 2 * $margin}] $grid_y]
    set area [expr {3 * $half_width * $half_height}]
    if {![llength $best] || $area < [lindex $best 0] - 1e-3} {
      set best [list $area $north_columns $south_columns $south_rows $half_width $half_height]
    }
  }
}
if {![llength $best]} {
  error "no split of $tile_count tiles fits"
}
lassign $best area north_columns south_columns south_rows half_width half_height
set north_count [expr {2 * $north_columns}]
puts "tiles: $north_count above the spine in two rows, [expr {$tile_count - $north_count}] below it in $south_rows rows of $south_columns"

# outline
set width [expr {2 * $half_width}]
set height [expr {2 * $half_height}]

# the southwest quarter is left out for the neighbouring partition
set die [list $half_width 0 $width 0 $width $height 0 $height 0 $half_height $half_width $half_height]
set core [list [expr {$half_width + $margin}] $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}] \
  $margin [expr {$half_height + $margin}] [expr {$half_width + $margin}] [expr {$half_height + $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl
set spine_bottom [expr {$half_height + $margin}]
set spine_top [expr {$spine_bottom + $spine_height}]
puts [format "outline: %.3f x %.3f um, spine from %.2f to %.2f um" $width $height $spine_bottom $spine_top]

# tiles above the spine, pins down
set spare [expr {$width - 2 * $margin - $north_columns * $tile_width}]
set gap [expr {min(12.0, ($spare - 2 * $grid_x) / max(1, $north_columns - 1))}]
set north_left [expr {($width - $north_columns * $tile_width - ($north_columns - 1) * $gap) / 2}]
for {set index 0} {$index < $north_count} {incr index} {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {round(($north_left + $column * ($tile_width + $gap)) / $grid_x) * $grid_x}]
  set y [snap [expr {$spine_top + $above_spine + $row * ($tile_height + $channel)}] $grid_y]
  place_macro -macro_name [[lindex $tiles $index] getName] -location [list $x $y] -orientation R0
}

# tiles in the southeast quarter, pins up
for {set index $north_count} {$index < $tile_count} {incr index} {
  set row [expr {($index - $north_count) / $south_columns}]
  set from_east [expr {$south_columns - 1 - ($index - $north_count) % $south_columns}]
  set x [expr {floor(($width - $margin - ($from_east + 1) * $tile_width - $from_east * $channel) / $grid_x - 1) * $grid_x}]
  set top [expr {$spine_bottom - $channel - $row * ($tile_height + $channel)}]
  set y [expr {floor(($top - $tile_height) / $grid_y) * $grid_y}]
  place_macro -macro_name [[lindex $tiles $index] getName] -location [list $x $y] -orientation MX
}

# srams, facing pairs across the slots
set bank_left [snap [expr {$half_width - $bank_width / 2}] $grid_x]
set bank_bottom [snap [expr {$spine_bottom + $below_bank}] $grid_y]
foreach entry $bank_places {
  lassign $entry sram x row side
  set y [expr {$bank_bottom + $row * $bank_row_pitch}]
  set orient [expr {$side eq "west" ? "MY" : "R0"}]
  place_macro -macro_name [$sram getName] -location [list [expr {$bank_left + $x}] $y] -orientation $orient
}
foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}

# notch
# the routers grid the outline's bounding box and would run wires through the
# southwest quarter, which is left to the neighbouring partition, so every
# routing layer is obstructed there
set notch_x [expr {round($half_width * $dbu)}]
set notch_y [expr {round($half_height * $dbu)}]
# M4 and M5 carry the pins on the notch faces, so there the obstruction keeps
# its spacing from them
set pin_clearance [expr {round(0.3 * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set clearance [expr {$layer in {M4 M5} ? $pin_clearance : 0}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 \
    [expr {$notch_x - $clearance}] [expr {$notch_y - $clearance}]
}

# channels among the tiles above the spine
# the placer would fill the gaps between tiles and the channel between the two
# rows with channel logic, and the global route then overflows at their
# mouths. soft blockages keep them for wires and repair buffers, so that the
# upper row's nets cross the lower row on M7.
set north_boxes {}
foreach tile [lrange $tiles 0 [expr {$north_count - 1}]] {
  lappend north_boxes [$tile getBBox]
}
set north_x0 [tcl::mathfunc::min {*}[lmap box $north_boxes {$box xMin}]]
set north_x1 [tcl::mathfunc::max {*}[lmap box $north_boxes {$box xMax}]]
set row_y [lsort -integer -unique [lmap box $north_boxes {$box yMin}]]
set row_top [lsort -integer -unique [lmap box $north_boxes {$box yMax}]]
set blockages 0
foreach y0 $row_y y1 $row_top {
  set edges {}
  foreach box $north_boxes {
    if {[$box yMin] == $y0} {
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set blockage [odb::dbBlockage_create $block [lindex $left 1] $y0 [lindex $right 0] $y1]
    $blockage setSoft
    incr blockages
  }
}
if {[llength $row_y] == 2} {
  set blockage [odb::dbBlockage_create $block $north_x0 [lindex $row_top 0] $north_x1 [lindex $row_y 1]]
  $blockage setSoft
  incr blockages
}
puts "blockages: $blockages soft, among the tiles above the spine"

source $flow_dir/pins.tcl

# scan flops, swapped before the grid connects their supply pins
source $flow_dir/../tile/scan_swap.tcl

source $flow_dir/taps.tcl
source $flow_dir/pdn.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
