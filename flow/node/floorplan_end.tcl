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
