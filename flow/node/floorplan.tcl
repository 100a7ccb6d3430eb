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
# plain channels: between the two tile rows, between the two tiles of the
# southeast quarter, and between those tiles and the bank
set channel 10.0
set channel_limit 12.0
# the spine in the north half carries the chain-in, scatter and gather buses
# on M4 and M6 (about 700 wires where it is busiest, against about 1,600
# tracks at this height)
set spine_height 46.0
set north_strip 12.96

source $flow_dir/bank.tcl

# regions
# eight tiles stand above the spine in two rows of four columns, each column
# the pair of one channel. two tiles stand in one row at the bottom of the
# southeast quarter, under the bank, which sits in three rows at the notch's
# inner corner.
set tile_count [llength $tiles]
set south_count 2
set north_count [expr {$tile_count - $south_count}]
if {$north_count % 2} {
  error "$north_count tiles do not make two rows above the spine"
}
set north_columns [expr {$north_count / 2}]
set north_width [expr {$north_columns * $tile_width + ($north_columns - 1) * $channel}]
set south_width [expr {$south_count * $tile_width + ($south_count - 1) * $channel}]
set half_width [snap [expr {max($north_width / 2.0, $south_width, $bank_min_width) + 2 * $margin}] $grid_x]
set half_height [snap [expr {max($tile_height + $channel + $bank_height, \
  2 * $margin + $spine_height + 2 * $tile_height + $channel + $north_strip)}] $grid_y]
puts "tiles: $north_count above the spine in two rows, $south_count below the bank in one row"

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
set north_bottom [expr {floor(($height - $margin - $north_strip - 2 * $tile_height - $channel) / $grid_y) * $grid_y}]
set spine_top $north_bottom
puts [format "outline: %.3f x %.3f um (%.0f um2), spine from %.2f to %.2f um" $width $height \
  [expr {$width * $height}] $spine_bottom $spine_top]

# tiles above the spine, pins down
set spare [expr {$width - 2 * $margin - $north_columns * $tile_width}]
set gap [expr {min($channel_limit, ($spare - 2 * $grid_x) / max(1, $north_columns - 1))}]
set north_left [expr {($width - $north_columns * $tile_width - ($north_columns - 1) * $gap) / 2}]
for {set index 0} {$index < $north_count} {incr index} {
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  set x [expr {round(($north_left + $column * ($tile_width + $gap)) / $grid_x) * $grid_x}]
  set y [expr {$north_bottom + $row * round(($tile_height + $channel) / $grid_y) * $grid_y}]
  place_macro -macro_name [[lindex $tiles $index] getName] -location [list $x $y] -orientation R0
}

# tiles in the southeast quarter, pins up toward the bank, flush east
set south_y [snap $margin $grid_y]
for {set index $north_count} {$index < $tile_count} {incr index} {
  set from_east [expr {$tile_count - 1 - $index}]
  set x [expr {floor(($width - $margin - ($from_east + 1) * $tile_width - $from_east * $channel) / $grid_x) * $grid_x}]
  place_macro -macro_name [[lindex $tiles $index] getName] -location [list $x $south_y] -orientation MX
}

# srams in three rows at the inner corner, above the southeast tiles across a
# plain channel. the slots take the width that the bank has to spare, in
# proportion to their macros.
set bank_left [snap [expr {$half_width + $margin}] $grid_x]
set bank_bottom [expr {floor(($south_y + $tile_height + $channel) / $grid_y) * $grid_y}]
set bank_room [expr {$width - $margin - $bank_left}]
set bank_places [bank_layout $bank_room]
foreach entry $bank_places {
  lassign $entry sram x row side
  set y [expr {$bank_bottom + $row * $bank_row_pitch}]
  set orient [expr {$side eq "west" ? "MY" : "R0"}]
  place_macro -macro_name [$sram getName] -location [list [expr {$bank_left + $x}] $y] -orientation $orient
}
if {$bank_bottom + $bank_height > $spine_bottom + 1e-6} {
  error "the bank reaches [expr {$bank_bottom + $bank_height}] um, above the spine at $spine_bottom um"
}
puts [format "bank: %.2f x %.2f um from (%.2f, %.2f)" $bank_width $bank_height $bank_left $bank_bottom]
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
# the gaps between neighbouring tiles are blocked to cells outright. with a
# soft blockage there, buffers that repair lays along a wire over a tile were
# legalized into the gap, and the upper row's nets detoured through it. the
# channel between the two rows stays soft, for the buffers beside the upper
# row's pins.
set north_boxes {}
foreach tile [lrange $tiles 0 [expr {$north_count - 1}]] {
  lappend north_boxes [$tile getBBox]
}
set north_x0 [tcl::mathfunc::min {*}[lmap box $north_boxes {$box xMin}]]
set north_x1 [tcl::mathfunc::max {*}[lmap box $north_boxes {$box xMax}]]
set row_y [lsort -integer -unique [lmap box $north_boxes {$box yMin}]]
set row_top [lsort -integer -unique [lmap box $north_boxes {$box yMax}]]
set hard 0
foreach y0 $row_y y1 $row_top {
  set edges {}
  foreach box $north_boxes {
    if {[$box yMin] == $y0} {
      lappend edges [list [$box xMin] [$box xMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    odb::dbBlockage_create $block [lindex $left 1] $y0 [lindex $right 0] $y1
    incr hard
  }
}
set soft 0
if {[llength $row_y] == 2} {
  set blockage [odb::dbBlockage_create $block $north_x0 [lindex $row_top 0] $north_x1 [lindex $row_y 1]]
  $blockage setSoft
  incr soft
}
puts "blockages: $hard hard and $soft soft, among the tiles above the spine"

source $flow_dir/pins.tcl

# scan flops, swapped before the grid connects their supply pins
source $flow_dir/../tile/scan_swap.tcl

source $flow_dir/taps.tcl
source $flow_dir/pdn.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
