set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# macros and rows
set north_tiles {}
set south_macros {}
set srams {}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq "qrd_tile" && [$box yMin] > $middle} {
    lappend north_tiles $box
  } elseif {[$box yMax] < $middle} {
    lappend south_macros $box
  }
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams $box
  }
}
set north_bottom [tcl::mathfunc::min {*}[lmap box $north_tiles {$box yMin}]]
set north_top [tcl::mathfunc::max {*}[lmap box $north_tiles {$box yMax}]]
set bank_top [tcl::mathfunc::max {*}[lmap box $srams {$box yMax}]]
set bank_bottom [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]

# the notch leaves rows only east of its face below the spine
set rows {}
set spine_bottom [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  if {[$box xMin] == [$core xMin]} {
    set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
  }
}
set notch_x [$core xMax]
foreach row $rows {
  if {[lindex $row 1] <= $spine_bottom} {
    set notch_x [expr {min($notch_x, [lindex $row 2])}]
  }
}

# regions
# the spine runs the whole width between the notch and the northern tiles,
# the bank strip lies between the bank's top and the spine, and the north
# strip above the northern tiles. in the southeast the clusters stand in the
# slots of the bank.
set channel_limit [um 12.0]
set pitch [um 100.0]
set clusters {}

proc cluster_line {region x0 x1 y0 y1 along} {
  set length [expr {$along eq "x" ? $x1 - $x0 : $y1 - $y0}]
  set count [expr {max(1, int(ceil(double($length) / $::pitch)))}]
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {round(($index + 0.5) * $length / $count)}]
    if {$along eq "x"} {
      lappend ::clusters [list $region [expr {$x0 + $offset}] [expr {($y0 + $y1) / 2}]]
    } else {
      lappend ::clusters [list $region [expr {($x0 + $x1) / 2}] [expr {$y0 + $offset}]]
    }
  }
}

cluster_line spine [$core xMin] [$core xMax] $spine_bottom $north_bottom x
cluster_line bankstrip $notch_x [$core xMax] $bank_top $spine_bottom x
cluster_line north [$core xMin] [$core xMax] $north_top [$core yMax] x

# slots: the gaps wider than a plain channel between the macros beside
# each bank row, stacked where rows share a gap
set row_tops [lsort -integer -unique [lmap box $srams {$box yMax}]]
set row_bottoms [lsort -integer -unique [lmap box $srams {$box yMin}]]
set gaps {}
foreach bottom $row_bottoms top $row_tops {
  set covered {}
  foreach box $south_macros {
    if {[$box yMin] < $top && [$box yMax] > $bottom} {
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  set edge $notch_x
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span left right
    if {$left - $edge > $channel_limit} {
      lappend gaps [list $edge $left $bottom $top]
    }
    set edge [expr {max($edge, $right)}]
  }
}
set slots {}
foreach gap [lsort -integer -index 2 $gaps] {
  lassign $gap left right bottom top
  set joined 0
  for {set index 0} {$index < [llength $slots]} {incr index} {
    lassign [lindex $slots $index] slot_left slot_right slot_bottom slot_top
    if {$slot_left == $left && $slot_right == $right && $slot_top + $channel_limit >= $bottom} {
      lset slots $index 3 $top
      set joined 1
    }
  }
  if {!$joined} {
    lappend slots $gap
  }
}
foreach slot $slots {
  lassign $slot left right bottom top
  cluster_line southeast $left $right $bottom $top y
}
set slots [llength $slots]

# fabric side
# the stock for a change like the counter clear stands beside the status
# counters, beside the fabric side's registers and between them
proc centroid {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "spares: no register matches $pattern"
  }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}
lassign [centroid {^u_core_ctl\.(sat_count|format_errors|dup_rows|out_count)\\?\[}] counter_x counter_y
lassign [centroid {^u_csr\.}] csr_x csr_y
lappend clusters [list fabric $counter_x $counter_y]
lappend clusters [list fabric [expr {($counter_x + $csr_x) / 2}] [expr {($counter_y + $csr_y) / 2}]]
lappend clusters [list fabric $csr_x $csr_y]

# contents
# a cluster holds the logic that the node's netlist uses most, in one and
# two input gates and the common and-or forms, four flops, buffers and delay
# cells for hold repair, and a lockup latch. the fabric side's clusters hold
# mostly two-input and gates, as the counter clear took.
set general {
  inv INVx1 5 nand2 NAND2x1 3 nor2 NOR2x1 3 and2 AND2x2 4 or2 OR2x2 3 ao21 AO21x1 2 oa21 OA21x2 2
  ao22 AO22x1 2 oa22 OA22x2 2 oai22 OAI22x1 1 aoi21 AOI21x1 1 xor2 XOR2x2 1 xnor2 XNOR2x2 1
  flop DFFHQNx1 4 buf BUFx2 2 bufd BUFx4 1 delay HB2xp67 1 delayl HB4xp67 1 latch DLLx1 1
}
set fabric {
  inv INVx1 4 nand2 NAND2x1 4 nor2 NOR2x1 4 and2 AND2x2 32 or2 OR2x2 4 ao21 AO21x1 2
  flop DFFHQNx1 4 buf BUFx2 2 bufd BUFx4 1 delay HB2xp67 1 delayl HB4xp67 1 latch DLLx1 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_loads 12
set core_clock [[$block findBTerm clk] getNet]
set fabric_clock [[$block findBTerm hclk] getNet]

# obstacles: macros, fixed cells and hard blockages
set obstacles $macro_boxes
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# packing
# cells go row by row into a window about the cluster's point, nearest rows
# first, skipping taps and macros, on the sites of the row
set window [um 3.0]
proc pack {masters cx cy} {
  set near {}
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x1 > $cx - 10 * $::window && $x0 < $cx + 10 * $::window && $y1 > $cy - 10 * $::window && $y0 < $cy + 10 * $::window} {
      lappend near $box
    }
  }
  set candidates {}
  foreach row $::rows {
    lassign $row y0 y1 x0 x1
    if {$x0 <= $cx - 2 * $::window && $x1 >= $cx + 2 * $::window} {
      lappend candidates [list [expr {abs(($y0 + $y1) / 2 - $cy)}] {*}$row]
    }
  }
  set places {}
  set left $masters
  foreach row [lsort -integer -index 0 $candidates] {
    lassign $row distance y0 y1 x0 x1 orient site
    set x [expr {$x0 + (($cx - $::window - $x0) / $site) * $site}]
    while {[llength $left] && $x < $cx + $::window} {
      set width [[lindex $left 0] getWidth]
      set blocked ""
      foreach box $near {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x + $width && $bx1 > $x && $by0 < $y1 && $by1 > $y0} {
          set blocked $bx1
          break
        }
      }
      if {$blocked ne ""} {
        set x [expr {$x0 + int(ceil(double($blocked - $x0) / $site)) * $site}]
        continue
      }
      lappend places [list $x $y0 $orient]
      lappend ::obstacles [list $x $y0 [expr {$x + $width}] $y1]
      lappend near [list $x $y0 [expr {$x + $width}] $y1]
      set x [expr {$x + $width}]
      set left [lrange $left 1 end]
    }
    if {![llength $left]} {
      return $places
    }
  }
  error "spares: no room for [llength $left] cells near [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] um"
}

# clusters
set counts [dict create]
set cluster_index [dict create]
foreach cluster $clusters {
  lassign $cluster region cx cy
  dict incr cluster_index $region
  set number [dict get $cluster_index $region]
  set prefix spare_${region}_$number
  set recipe [expr {$region eq "fabric" ? $fabric : $general}]
  set clock [expr {$region in {fabric north} ? $fabric_clock : $core_clock}]
  set cells {}
  foreach {kind master_name count} $recipe {
    set master [$db findMaster ${master_name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${prefix}_${kind}_$index $master]
    }
  }

  # inputs to tie
  set inputs 0
  foreach spare $cells {
    foreach mterm [[lindex $spare 1] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
        incr inputs
      }
    }
  }
  for {set index 0} {$index < ($inputs + $tie_loads - 1) / $tie_loads} {incr index} {
    lappend cells [list ${prefix}_tie_$index $tie_master]
  }

  set places [pack [lmap spare $cells {lindex $spare 1}] $cx $cy]
  set ties {}
  set made {}
  foreach spare $cells spot $places {
    lassign $spare name master
    lassign $spot x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$master eq $tie_master} {
      set net [odb::dbNet_create $block ${name}_lo]
      [$inst findITerm L] connect $net
      lappend ties $net
    }
    lappend made $inst
    dict incr counts $region
  }

  # each tie cell takes a dozen inputs at most; flops and the latch take
  # the ungated root of their clock, so that the tree is built with them
  set load 0
  foreach inst $made {
    set master [$inst getMaster]
    if {$master eq $tie_master} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock
        continue
      }
      $iterm connect [lindex $ties [expr {$load / $tie_loads}]]
      incr load
    }
    if {[$master findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach inst $made {
    if {[$inst getMaster] eq $tie_master} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
}
dict for {region count} $counts {
  puts "spares: $count cells in [dict get $cluster_index $region] clusters of the $region region"
}
puts "spares: [llength $clusters] clusters, $slots slots in the bank"
