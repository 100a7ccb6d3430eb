proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}
}

# registers that a macro output reaches through logic
proc reached_registers {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[reached_registers $output [expr {$depth - 1}]]
      }
    }
  }
  lsort -unique $found
}

# bank columns
# macros whose first read bit ends in the same column register share a slot.
# slots follow the lowest macro index of their column from west to east.
set columns {}
foreach sram $srams {
  set key [reached_registers [$sram findITerm {rd_out[0]}] 6]
  if {![llength $key]} {
    error "[$sram getName]: rd_out\[0\] reaches no register"
  }
  dict lappend columns $key $sram
}
set columns [lsort -command {apply {{a b} {
  expr {[lsearch $::srams [lindex $a 0]] - [lsearch $::srams [lindex $b 0]]}
}}} [dict values $columns]]
puts "bank: [llength $columns] columns of [lmap column $columns {llength $column}] macros"

# places in the bank
# three rows of five macro columns. the west slot has macros on its east side
# only, the other two slots on both sides, and every macro's pins face its
# slot (R0 east of a slot, MY west of it). the column of four takes the
# middle slot, three of them west of it and the fourth in the bottom row east
# of it, so that the two free places above that one open onto the spine. the
# first column of three takes the west slot, beside the estimator's pins on
# the notch face, and the other two share the east slot.
set bank_rows 3
set bank_row_pitch [snap $sram_height $grid_y]
set bank_height [expr {($bank_rows - 1) * $bank_row_pitch + $sram_height}]
# neighbouring macro columns keep two sites apart, since the macros' edges
# break the spacing rules on M1 to M4 where they abut
set column_gap 0.864
# narrowest slot for its count of macros: about 1,570 pins for three, up to
# 3,140 for six, all leaving at the slot's ends
set slot_least {3 18.0 4 20.0 6 24.0}

set fours {}
set threes {}
foreach column $columns {
  switch [llength $column] {
    4 { lappend fours $column }
    3 { lappend threes $column }
    default { error "the bank takes columns of three and four macros, one has [llength $column]" }
  }
}
if {[llength $fours] != 1 || [llength $threes] != 3} {
  error "the bank takes one column of four and three of three, found [llength $fours] and [llength $threes]"
}
# each slot: its macros as {sram row side}
set slots [list \
  [lmap sram [lindex $threes 0] row {0 1 2} {list $sram $row east}] \
  [lmap sram [lindex $fours 0] place {{0 west} {1 west} {2 west} {0 east}} {list $sram {*}$place}] \
  [concat [lmap sram [lindex $threes 1] row {0 1 2} {list $sram $row west}] \
    [lmap sram [lindex $threes 2] row {0 1 2} {list $sram $row east}]]]
set bank_min_width [expr {5 * $sram_width + 2 * $column_gap}]
foreach slot $slots {
  set bank_min_width [expr {$bank_min_width + [dict get $slot_least [llength $slot]]}]
}

# x of every macro from the bank's west edge, the slots widened in proportion
# to their macros to fill the room
proc bank_layout {room} {
  global slots slot_least sram_width column_gap grid_x bank_min_width bank_width
  if {$room < $bank_min_width} {
    error [format "the bank needs %.2f um and has %.2f" $bank_min_width $room]
  }
  set spare [expr {$room - $bank_min_width - 3 * $grid_x}]
  set places {}
  set x 0.0
  foreach slot $slots {
    set width [expr {[dict get $slot_least [llength $slot]] + $spare * [llength $slot] / 13.0}]
    set sides [lsort -unique [lmap place $slot {lindex $place 2}]]
    if {"west" in $sides} {
      set west_x $x
      set x [expr {$x + $sram_width}]
    }
    set east_x [expr {floor(($x + $width) / $grid_x) * $grid_x}]
    foreach place $slot {
      lassign $place sram row side
      lappend places [list $sram [expr {$side eq "west" ? $west_x : $east_x}] $row $side]
    }
    set x [expr {$east_x + $sram_width}]
    if {$slot ne [lindex $slots end]} {
      set x [snap [expr {$x + $column_gap}] $grid_x]
    }
  }
  set bank_width $x
  return $places
}
