set check_dir [file dirname [info script]]
set macro_lefs [list $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef $::env(TILE_VIEWS)/qrd_tile.lef]
source $check_dir/floorplan_procs.tcl

set top_layer M7
set channel_limit 12.0
set est_reach 60.0
set clock_reach 10.0

# outline
# the die is its bounding box less the southwest quarter, so exactly one
# corner lies inside the box, at the notch's inner corner
set points [outline_points]
set inner {}
foreach point $points {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    lappend inner $point
  }
}
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set shape_ok 0
if {[llength $points] == 6 && [llength $inner] == 1} {
  lassign [lindex $inner 0] corner_x corner_y
  set expected [list [list $corner_x [$die yMin]] [list [$die xMax] [$die yMin]] [list [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMax]] [list [$die xMin] $corner_y] [list $corner_x $corner_y]]
  set shape_ok [expr {[lsort $points] eq [lsort $expected]}]
}
if {!$shape_ok} {
  check 0 "outline" "[llength $points] corners, [llength $inner] inside the bounding box" "L, southwest quarter left out"
  finish qrd_node
}
set notch_x [expr {($corner_x - [$die xMin]) / double($width)}]
set notch_y [expr {($corner_y - [$die yMin]) / double($height)}]
check [expr {abs($notch_x - 0.5) <= 0.01 && abs($notch_y - 0.5) <= 0.01}] "outline" \
  [format "bounding box %s x %s um, notch %s x %s um (%.3f x %.3f)" [microns $width] [microns $height] \
    [microns [expr {$corner_x - [$die xMin]}]] [microns [expr {$corner_y - [$die yMin]}]] $notch_x $notch_y] \
  "L, notch half of each side within 1%"

# notch
set notch [odb::Rect]
$notch init [$die xMin] [$die yMin] $corner_x $corner_y
proc in_notch {box} {
  expr {[$box xMin] < [$::notch xMax] && [$box xMax] > [$::notch xMin] && [$box yMin] < [$::notch yMax] && [$box yMax] > [$::notch yMin]}
}
set intruders {}
set rows 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    incr rows
    lappend intruders "row [$row getName]"
  }
}
set cells 0
set macros 0
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } else {
      incr cells
    }
    lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
  }
}
check [expr {![llength $intruders]}] "notch" "$rows rows, $cells cells, $macros macros in the notch" "none"
detail $intruders

# macros
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set srams [instances_of fakeram7_64x256]
set turned {}
foreach sram $srams {
  if {[$sram getOrient] ni {R0 MY}} {
    lappend turned "[$sram getName] [$sram getOrient]"
  }
}
check [expr {[llength $srams] == 13 && ![llength $turned]}] "sram orient" \
  "[llength $srams] fakeram7_64x256, [llength $turned] neither R0 nor MY" "13, R0 or MY"
detail $turned
if {![llength $srams]} {
  finish qrd_node
}

# spine
# the notch's north face marks the spine. tiles above it have their pins down
# (R0), tiles below it, under or beside the bank, have them up (MX).
set bank_bottom [tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMin}]]
set bank_top [tcl::mathfunc::max {*}[lmap sram $srams {[$sram getBBox] yMax}]]
set bank_rows [lsort -integer -unique [lmap sram $srams {[$sram getBBox] yMin}]]
result "--" "spine" "bank of [llength $bank_rows] rows from [microns $bank_bottom] to [microns $bank_top] um" "reported"

set tiles [instances_of qrd_tile]
set above {}
set below {}
set wrong {}
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box yMin] >= $corner_y} {
    lappend above $tile
    set want R0
  } elseif {[$box yMax] <= $corner_y} {
    lappend below $tile
    set want MX
  } else {
    lappend wrong "[$tile getName] across the spine's edge"
    continue
  }
  if {[$tile getOrient] ne $want} {
    lappend wrong "[$tile getName] [$tile getOrient] [expr {$want eq {R0} ? {above} : {below}}] the spine"
  }
}
check [expr {[llength $tiles] && ![llength $wrong]}] "tile orient" \
  "[llength $above] above the spine, [llength $below] below, [llength $wrong] wrong" "R0 above, MX below"
detail $wrong

# channels
# each tile's nearest neighbour to the east and to the north on its own side
# of the spine, where the two overlap across the gap
set widths {}
set wide {}
foreach side [list $above $below] {
  foreach tile $side {
    set box [$tile getBBox]
    foreach direction {east north} {
      set nearest ""
      foreach other $side {
        if {$other eq $tile} {
          continue
        }
        set other_box [$other getBBox]
        if {$direction eq "east"} {
          set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
          set gap [expr {[$other_box xMin] - [$box xMax]}]
        } else {
          set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
          set gap [expr {[$other_box yMin] - [$box yMax]}]
        }
        if {$overlap > 0 && $gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
          set nearest $gap
          set neighbour $other
        }
      }
      if {$nearest eq ""} {
        continue
      }
      lappend widths [expr {$nearest / double($dbu)}]
      if {$nearest / double($dbu) > $channel_limit} {
        lappend wide "[$tile getName] to [$neighbour getName] ($direction) [microns $nearest] um"
      }
    }
  }
}
if {[llength $widths]} {
  check [expr {![llength $wide]}] "channels" \
    [format "%d between tiles, %.3f to %.3f um" [llength $widths] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]] \
    "at most $channel_limit um"
} else {
  check 0 "channels" "no neighbouring tiles" "at most $channel_limit um"
}
detail $wide

# pins
# each port belongs to one face: the outer west, east and north edges, or
# the north and east faces of the notch
proc pin_face {bterm} {
  set box [$bterm getBBox]
  set faces {}
  if {[$box xMin] == [$::die xMin]} {
    lappend faces west
  }
  if {[$box xMax] == [$::die xMax]} {
    lappend faces east
  }
  if {[$box yMax] == [$::die yMax]} {
    lappend faces north
  }
  if {[$box yMin] == [$::die yMin]} {
    lappend faces south
  }
  if {[$box yMin] >= $::corner_y && [$box yMin] - $::corner_y <= $::notch_setback && [$box xMax] <= $::corner_x} {
    lappend faces notch_north
  }
  if {[$box xMin] >= $::corner_x && [$box xMin] - $::corner_x <= $::notch_setback && [$box yMax] <= $::corner_y} {
    lappend faces notch_east
  }
  if {[llength $faces] != 1} {
    return [expr {[llength $faces] ? "corner" : "inside"}]
  }
  return $faces
}

# pins on the notch faces stand off them by up to 0.2 um, since the router
# takes the notch for an obstruction
set notch_setback [expr {round(0.2 * $dbu)}]

# distance along a notch face from the inner corner to the far end of the pin
proc corner_distance {bterm face} {
  set box [$bterm getBBox]
  if {$face eq "notch_north"} {
    return [expr {($::corner_x - [$box xMin]) / double($::dbu)}]
  }
  expr {($::corner_y - [$box yMin]) / double($::dbu)}
}

set groups {
  {chain in}  {chain_in_*}                         {west}                    0
  {chain out} {chain_out_*}                        {east}                    0
  {estimator} {est_*}                              {notch_north notch_east}  est_reach
  {fabric}    {ahb_* hclk hresetn scan_*}          {north}                   0
  {clock}     {clk rst_n}                          {notch_north}             clock_reach
}
set placed [dict create]
foreach {label patterns faces reach} $groups {
  set count 0
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [dict exists $placed $name]} {
      continue
    }
    dict set placed $name 1
    incr count
    set face [pin_face $bterm]
    if {$face ni $faces} {
      lappend misplaced "$name on $face"
    } elseif {$reach ne "0" && [corner_distance $bterm $face] > [set $reach]} {
      lappend misplaced [format "%s %.1f um from the inner corner" $name [corner_distance $bterm $face]]
    }
  }
  set limit [join $faces " or "]
  if {$reach ne "0"} {
    append limit " within [set $reach] um of the inner corner"
  }
  check [expr {$count && ![llength $misplaced]}] "$label pins" "[expr {$count - [llength $misplaced]}] of $count in place" $limit
  detail $misplaced
}
set strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend strays [$bterm getName]
  }
}
check [expr {![llength $strays]}] "other pins" "[llength $strays] ports of no interface" "none"
detail $strays

check_routing_setting $::env(CHECK_FLOW) $top_layer
check_routed_wires $top_layer
check_slvt 35.0
check_scan_flops
check_scan_chains 17
finish qrd_node
