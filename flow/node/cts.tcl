set flow_dir [file dirname [info script]]
source $flow_dir/libs.tcl
source $flow_dir/constraints.tcl
set build $::env(NODE_BUILD)

read_db $build/placed.odb
read_constraints
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set block [ord::get_db_block]

# srams off the clock
# the tree builder would put them on its macro tree with the tiles, well
# ahead of the registers that they talk to. they join the register tree once
# it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set pin [$inst findITerm clk]
    dict set srams [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# clock trees
# clk grows from its pin at the inner corner, hclk from the north edge. the
# tiles are balanced by the insertion delay in their Liberty, and the skew
# bound keeps the port registers within 30 ps of the mean arrival.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -max_skew 30
estimate_parasitics -placement
write_db $build/cts_tree.odb

# srams onto the register tree
# each SRAM gets a buffer of its own beside the leaf buffer nearest its clock
# pin, driven from the same net, so that the macro is clocked with the flops
# around it. the leaf itself keeps its load and slew.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops && [string match BUF* [[$driver getMaster] getName]] && [clock_port $net] eq "clk"} {
    lappend leaves $driver
  }
}
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {name root} $srams {
  set inst [$block findInst $name]
  set box [[$inst findITerm clk] getBBox]
  set best ""
  foreach driver $leaves {
    set place [$driver getBBox]
    set distance [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer for $name"
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  $buffer setLocation [[$best getBBox] xMin] [[$best getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  puts [format "cts: %s beside %s, %.1f um from the pin" $name [$best getName] [expr {$best_distance / 1000.0}]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_db $build/cts_srams.odb

# clock gates late in the cycle
# the tree builder hangs a gate high above a subtree of its own, so that the
# gate sees its clock some 200 ps before its registers. where the enable then
# misses the gating check (gates enabled from chain_in_valid or
# chain_out_ready), the gate gets a flat subtree, one buffer for every few
# dozen registers within 30 um, and takes its clock from the main tree that
# much later, so that its registers keep their arrival.
proc subtree {net buffers_var sinks_var} {
  upvar $buffers_var buffers $sinks_var sinks
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
      subtree [[$inst findITerm Y] getNet] buffers sinks
    } else {
      lappend sinks $iterm
    }
  }
}
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene [lindex $::corners 0] -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set late_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set paths [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max]
  if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0} {
    lappend late_gates $inst
  }
}
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [clock_port $net] ne "clk"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend trunk [$iterm getInst]
    }
  }
}
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gate_fanout 24
set gate_taps 8
set gate_reach [expr {30 * [$block getDbUnitsPerMicron]}]
foreach gate $late_gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  subtree $gclk buffers sinks
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [arrival [get_pins [pin_name $sink]]]}]
  }
  set target [expr {$total / [llength $sinks]}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach sink $sinks {
    set old [$sink getNet]
    $sink disconnect
    if {$old ne "NULL" && $old ne $gclk && ![llength [$old getITerms]]} {
      odb::dbNet_destroy $old
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  # lockup latches on the branch stand at the far ends of scan hops; they
  # move to the nearest leaf of the main tree, which in shift, with the gate
  # open, runs with the gated clock
  set kept {}
  foreach sink $sinks {
    if {![string match DLL* [[[$sink getInst] getMaster] getName]]} {
      lappend kept $sink
      continue
    }
    lassign [[$sink getInst] getLocation] sx sy
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    $sink connect [[$nearest findITerm Y] getNet]
  }
  set sinks $kept
  set sorted [lsort -command {apply {{a b} {
    set pa [[$a getInst] getLocation]
    set pb [[$b getInst] getLocation]
    expr {[lindex $pa 1] != [lindex $pb 1] ? ([lindex $pa 1] < [lindex $pb 1] ? -1 : 1) : ([lindex $pa 0] < [lindex $pb 0] ? -1 : 1)}
  }}} $sinks]
  set groups {}
  set group {}
  foreach sink $sorted {
    lassign [[$sink getInst] getLocation] sx sy
    if {[llength $group]} {
      lassign [[[lindex $group 0] getInst] getLocation] fx fy
      if {[llength $group] >= $gate_fanout || abs($sx - $fx) + abs($sy - $fy) > $gate_reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $sink
  }
  lappend groups $group
  set taps 0
  set tap_insts {}
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] sx sy
      incr x $sx
      incr y $sy
    }
    set name [string map {. _ [ _ ] _ \\ _} [$gate getName]]_tap_$taps
    set tap [odb::dbInst_create $block $tap_master $name]
    $tap setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $gclk
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    foreach sink $group {
      $sink connect $net
    }
    lappend tap_insts $tap
    incr taps
  }

  # a gate drives a few taps at most, so a long column of registers gets a
  # level of branch buffers between gate and taps
  if {[llength $tap_insts] > $gate_taps} {
    set ordered [lsort -command {apply {{a b} {
      set pa [$a getLocation]
      set pb [$b getLocation]
      expr {[lindex $pa 1] != [lindex $pb 1] ? ([lindex $pa 1] < [lindex $pb 1] ? -1 : 1) : ([lindex $pa 0] < [lindex $pb 0] ? -1 : 1)}
    }}} $tap_insts]
    set branches 0
    for {set first 0} {$first < [llength $ordered]} {incr first $gate_taps} {
      set chunk [lrange $ordered $first [expr {$first + $gate_taps - 1}]]
      set x 0
      set y 0
      foreach tap $chunk {
        lassign [$tap getLocation] tx ty
        incr x $tx
        incr y $ty
      }
      set name [string map {. _ [ _ ] _ \\ _} [$gate getName]]_branch_$branches
      set branch [odb::dbInst_create $block $tap_master $name]
      $branch setLocation [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}]
      $branch setPlacementStatus PLACED
      [$branch findITerm A] connect $gclk
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$branch findITerm Y] connect $net
      foreach tap $chunk {
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $net
      }
      incr branches
    }
    puts [format "cts: %s gets %d branch buffers over its %d taps" [$gate getName] $branches [llength $tap_insts]]
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    incr x $sx
    incr y $sy
  }
  $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  set flavour [lindex [split [[$gate getMaster] getName] _] end]
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$flavour]
  global_connect
  estimate_parasitics -placement

  # the gate moves to its registers, and takes as its source the main tree's
  # net whose arrival, plus gate and taps, best meets their old mean
  set through [expr {[arrival [get_pins [pin_name [lindex $sorted 0]]]] - [arrival [get_pins [$gate getName]/CLK]]}]
  set want [expr {$target - $through}]
  lassign [$gate getLocation] gx gy
  set best ""
  foreach driver $trunk {
    set net [[$driver findITerm Y] getNet]
    lassign [$driver getLocation] lx ly
    set distance [expr {(abs($lx - $gx) + abs($ly - $gy)) / 1000.0}]
    set at [arrival [get_pins [$driver getName]/Y]]
    if {$at eq "" || $at > $want + 10} {
      continue
    }
    set cost [expr {abs($want - $at) + 0.1 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best ne ""} {
    set clk_pin [$gate findITerm CLK]
    $clk_pin disconnect
    $clk_pin connect $best
  }
  estimate_parasitics -placement
  set moved [expr {[arrival [get_pins [pin_name [lindex $sorted 0]]]] - $target}]
  puts [format "cts: %s flat with %d taps for %d registers, clock from %s, registers %+.1f ps from their old mean" \
    [$gate getName] $taps [llength $sinks] [expr {$best eq "" ? "its old net" : [$best getName]}] $moved]
}
detailed_placement
estimate_parasitics -placement

# timing repair, setup at the slow corner and hold at the fast one
# the margins leave room for the detours of the global route over the bank
repair_design -slew_margin 20
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $build/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_cell_usage -verbose > $reports/cts_cells.rpt
foreach role $corners {
  report_checks -path_delay min_max -scenes $role -format end -group_path_count 3 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area
report_cell_usage

write_db $build/cts.odb
