set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[lindex $vts 0]]
set tap_pitch 50.0
cut_rows -halo_width_x 1.08 -halo_width_y 0.54

# rows under a hard blockage would only carry taps and end caps there
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "taps: $removed row pieces removed under hard blockages"
tapcell -distance [expr {$tap_pitch / 2}] -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName]

# short rows
# row pieces in the slots and channels beside macros can be left without a
# tap, and every cell must lie within 30 um of one. each stretch that the taps
# leave too far from one gets more, spread evenly over it.
set site_width [[$tap_master getSite] getWidth]
set tap_width [$tap_master getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set spans {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      if {[lindex $span 0] >= $left && [lindex $span 1] <= $right} {
        lappend spans $span
      }
    }
  }
  set edges [concat [list [list $left $left]] [lsort -integer -index 0 $spans] [list [list $right $right]]]
  foreach before [lrange $edges 0 end-1] after [lrange $edges 1 end] {
    set gap_start [lindex $before 1]
    set gap_end [lindex $after 0]
    set reach [expr {($gap_end - $gap_start) / double($dbu)}]
    set bare [expr {[llength $edges] == 2}]
    set open_end [expr {$before eq [lindex $edges 0] || $after eq [lindex $edges end]}]
    set limit [expr {$open_end ? $tap_pitch / 2 : $tap_pitch}]
    if {(!$bare && $reach <= $limit) || $gap_end - $gap_start < $tap_width} {
      continue
    }
    set count [expr {max(1, int(ceil($reach / $tap_pitch)))}]
    for {set index 0} {$index < $count} {incr index} {
      set centre [expr {$gap_start + ($index + 0.5) * ($gap_end - $gap_start) / $count}]
      set x [expr {$left + int(($centre - $tap_width / 2 - $left) / $site_width) * $site_width}]
      set tap [odb::dbInst_create $block $tap_master short_row_tap_$added]
      $tap setOrient [$row getOrient]
      $tap setLocation $x [$box yMin]
      $tap setPlacementStatus LOCKED
      incr added
    }
  }
}
puts "taps: $added more in short rows"
