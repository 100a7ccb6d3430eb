set flow_dir [file normalize [file join [file dirname [info script]] .. node]]
source $flow_dir/floorplan_start.tcl

# regions
# twelve tiles stand above the spine in two rows of six columns, each column
# the pair of one channel. the southeast quarter keeps the bank of three rows
# at the notch's inner corner with one pair of tiles under it, as at ten
# tiles, and takes the last pair in a column east of the bank, under the
# spine, like a northern column mirrored.
set tile_count [llength $tiles]
if {$tile_count != 16} {
  error "the derivative's floorplan takes 16 tiles, the netlist has $tile_count"
}
set north_count 12
set north_columns 6
set under_bank 2
set east_column 2
set north_width [expr {$north_columns * $tile_width + ($north_columns - 1) * $channel}]
set south_width [expr {$bank_min_width + $channel + $tile_width}]
set half_width [snap [expr {max($north_width / 2.0, $south_width) + 2 * $margin}] $grid_x]
set half_height [snap [expr {max($tile_height + $channel + $bank_height, \
  2 * $margin + $spine_height + 2 * $tile_height + $channel + $north_strip)}] $grid_y]
puts "tiles: $north_count above the spine in two rows, $under_bank under the bank, $east_column east of it"

source $flow_dir/floorplan_north.tcl

# bank
# the bank keeps the width that leaves a plain channel and the east column
# beside it
set south_y [snap $margin $grid_y]
set bank_left [snap [expr {$half_width + $margin}] $grid_x]
set bank_bottom [expr {floor(($south_y + $tile_height + $channel) / $grid_y) * $grid_y}]
set bank_room [expr {$width - $margin - $tile_width - $channel - $bank_left}]
set bank_places [bank_layout $bank_room]
foreach entry $bank_places {
  lassign $entry sram x row side
  set y [expr {$bank_bottom + $row * $bank_row_pitch}]
  set orient [expr {$side eq "west" ? "MY" : "R0"}]
  place_macro -macro_name [$sram getName] -location [list [expr {$bank_left + $x}] $y] -orientation $orient
}
set bank_top [expr {$bank_bottom + $bank_height}]
if {$bank_top > $spine_bottom + 1e-6} {
  error "the bank reaches $bank_top um, above the spine at $spine_bottom um"
}
puts [format "bank: %.2f x %.2f um from (%.2f, %.2f)" $bank_width $bank_height $bank_left $bank_bottom]

# east column, pins up toward the spine, the nearer tile level with the top
# of the bank
set east_x [snap [expr {$bank_left + $bank_width + $channel}] $grid_x]
if {$east_x + $tile_width > $width - $margin + 1e-6} {
  error "the east column reaches [expr {$east_x + $tile_width}] um, past the core at [expr {$width - $margin}] um"
}
set east_top_y [expr {floor(($bank_top - $tile_height) / $grid_y) * $grid_y}]
set east_pitch [expr {round(($tile_height + $channel) / $grid_y) * $grid_y}]
for {set row 0} {$row < $east_column} {incr row} {
  set tile [lindex $tiles [expr {$north_count + $under_bank + $row}]]
  place_macro -macro_name [$tile getName] -location [list $east_x [expr {$east_top_y - $row * $east_pitch}]] -orientation MX
}

# tiles under the bank, pins up toward it, a plain channel west of the east
# column
for {set index 0} {$index < $under_bank} {incr index} {
  set from_east [expr {$under_bank - 1 - $index}]
  set x [expr {floor(($east_x - ($from_east + 1) * ($tile_width + $channel)) / $grid_x) * $grid_x}]
  if {$x < $bank_left - 1e-6} {
    error "tile [expr {$north_count + $index}] starts at $x um, west of the bank at $bank_left um"
  }
  place_macro -macro_name [[lindex $tiles [expr {$north_count + $index}]] getName] -location [list $x $south_y] -orientation MX
}

# southeast blockages
# the band under the east column, with the foot of the gap west of it, is
# closed to cells and its rows go, since repair buffers legalized there would
# pull the column's wires away from the spine. the channel inside the column
# and the rest of the gap west of it stay soft, as between the northern rows.
set east_tiles [lrange $tiles [expr {$north_count + $under_bank}] end]
set under_tiles [lrange $tiles $north_count [expr {$north_count + $under_bank - 1}]]
set lower_box [[lindex $east_tiles end] getBBox]
set upper_box [[lindex $east_tiles 0] getBBox]
set inner_box [[lindex $under_tiles end] getBBox]
set core_box [$block getCoreArea]
odb::dbBlockage_create $block [$inner_box xMax] [$core_box yMin] [$core_box xMax] [$lower_box yMin]
set blockage [odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
$blockage setSoft
set blockage [odb::dbBlockage_create $block [$inner_box xMax] [$lower_box yMin] [$lower_box xMin] [$inner_box yMax]]
$blockage setSoft
puts "blockages: 1 hard under the east column, 2 soft beside and inside it"

# fabric pins
# the core control block sits under the fabric pins, beside the status
# registers of the fabric side, and counts the delivered results, whose event
# register chain_out_ready reaches after its 355 ps outside. at the middle of
# the north edge that wire ran 550 um from the chain-out pins. the fabric pins
# stand over the east column instead.
set fabric_center $east_x

# net weights
# placement pulls the chain-in port registers toward the bank, 270 um from
# their pins, and leaves the counters' event registers and the gather's
# grants midway to their loads, while the counters' carry chains and the
# tiles' grant pins need all of the cycle. these nets weigh more in placement.
set port_weight 8
set event_weight 8
set weighted 0
foreach bterm [$block getBTerms] {
  if {[string match chain_* [$bterm getName]]} {
    [$bterm getNet] setWeight $port_weight
    incr weighted
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^u_core_ctl\.(format_error|duplicate)_q|^u_gather\.(delivered|saturated|tile_grant)} [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setWeight $event_weight
      incr weighted
    }
  }
}
puts "net weights: $weighted nets"

source $flow_dir/floorplan_end.tcl
