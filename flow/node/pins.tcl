proc bits {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index -1
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list $index $name]
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# spread names over a stretch of one edge, on the layer's tracks, with each
# pin drawn inward from the edge by half its length
proc place_row {names layer edge fixed inward from to} {
  set count [llength $names]
  if {!$count} {
    return
  }
  set pitch [expr {($to - $from) / ($count + 1)}]
  if {abs($pitch) < 0.192} {
    error "$count pins do not fit between $from and $to um"
  }
  set length 0.4
  set fixed [expr {$fixed + $inward * $length / 2}]
  set position $from
  foreach name $names {
    set position [expr {$position + $pitch}]
    set along [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
    if {$edge eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $fixed $along] -pin_size [list $length 0.024]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $fixed] -pin_size [list 0.024 $length]
    }
  }
}

# chain in on the west edge and chain out on the east edge, along the spine
set chain_in [concat {chain_in_valid chain_in_last chain_in_ready} [bits chain_in_index*] [bits chain_in_data*]]
set chain_out [concat {chain_out_valid chain_out_last chain_out_ready} [bits chain_out_index*] [bits chain_out_data*]]
place_row $chain_in M4 x 0 1 $spine_bottom $spine_top
place_row $chain_out M4 x $width -1 $spine_bottom $spine_top

# core clock, reset and the estimator around the inner corner
# clk and rst_n sit right at the corner. the estimator row is split over the
# notch's north and east faces within 60 um of it.
set est_bits [bits est_data*]
set est_north [concat {est_valid} [lrange $est_bits 0 127]]
set est_east [concat [lrange $est_bits 128 end] {est_ready}]
set corner_x $half_width
set corner_y $half_height
# the router takes the notch for an obstruction, so a pin that touches the
# notch face breaks its end-of-line spacing. these pins stand 0.1 um inside
# the face, beyond the 0.048 um end-of-line keepout of M4 and M5.
set notch_gap 0.1
place_row {rst_n clk} M5 y [expr {$corner_y + $notch_gap}] 1 [expr {$corner_x - 6}] $corner_x
place_row [lreverse $est_north] M5 y [expr {$corner_y + $notch_gap}] 1 [expr {$corner_x - 60}] [expr {$corner_x - 6}]
place_row $est_east M4 x [expr {$corner_x + $notch_gap}] 1 [expr {$corner_y - 60}] [expr {$corner_y - 2}]

# fabric bus and clock in the middle of the north edge, scan spread along it
set fabric_in [concat {ahb_hsel ahb_hwrite ahb_hready} [bits ahb_htrans*] [bits ahb_hsize*] [bits ahb_haddr*] [bits ahb_hwdata*]]
set fabric_out [concat {ahb_hreadyout ahb_hresp} [bits ahb_hrdata*]]
set fabric [concat [lreverse $fabric_in] {hresetn hclk scan_en} $fabric_out]
set fabric_span [expr {[llength $fabric] * 0.96}]
if {![info exists fabric_center]} {
  set fabric_center $half_width
}
place_row $fabric M5 y $height -1 [expr {$fabric_center - $fabric_span / 2}] [expr {$fabric_center + $fabric_span / 2}]
set scan_west {}
set scan_east {}
foreach name [bits scan_in*] {
  regexp {\[([0-9]+)\]} $name -> index
  set pair [list $name "scan_out\[$index\]"]
  if {$index % 2} {
    lappend scan_east {*}$pair
  } else {
    lappend scan_west {*}$pair
  }
}
place_row $scan_west M5 y $height -1 $margin [expr {$fabric_center - $fabric_span / 2 - 10}]
place_row $scan_east M5 y $height -1 [expr {$fabric_center + $fabric_span / 2 + 10}] [expr {$width - $margin}]

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
