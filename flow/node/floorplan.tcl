set flow_dir [file dirname [info script]]
source $flow_dir/floorplan_start.tcl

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

source $flow_dir/floorplan_north.tcl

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

source $flow_dir/floorplan_end.tcl
