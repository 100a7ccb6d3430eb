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
