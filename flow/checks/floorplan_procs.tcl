set platform $::env(PLATFORM_DIR)
set misses 0
set unchecked {}

proc result {verdict name figure limit} {
  if {$verdict eq "MISS"} {
    incr ::misses
  }
  puts [format "%-5s %-16s %s (%s)" $verdict $name $figure $limit]
}

proc check {passed name figure limit} {
  result [expr {$passed ? "ok" : "MISS"}] $name $figure $limit
}

proc not_checked {name reason} {
  lappend ::unchecked $name
  result "--" $name $reason "not checked"
}

proc detail {items {limit 8}} {
  foreach item [lrange $items 0 [expr {$limit - 1}]] {
    puts "      $item"
  }
  if {[llength $items] > $limit} {
    puts "      and [expr {[llength $items] - $limit}] more"
  }
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc percent {part whole} {
  expr {$whole ? 100.0 * $part / $whole : 0.0}
}

proc finish {level} {
  if {$::misses} {
    puts "floorplan check of $level: $::misses missed"
    exit 1
  }
  if {[llength $::unchecked]} {
    puts "floorplan check of $level: passed, not checked: [join $::unchecked {, }]"
  } else {
    puts "floorplan check of $level: passed"
  }
  exit 0
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "floorplan check: no layout $::env(CHECK_DEF)"
  exit 2
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "layout: $::env(CHECK_DEF)"

# corners of the outline, without the closing point
proc outline_points {} {
  set points [[$::block getDieAreaPolygon] getPoints]
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc is_physical {master} {
  expr {[string match CORE_WELLTAP* [$master getType]] || [string match CORE_SPACER* [$master getType]]
        || [string match ENDCAP* [$master getType]] || [regexp {^(DECAP|FILLER)} [$master getName]]}
}

# threshold voltage share of the block's own logic cells
proc check_slvt {cap} {
  set counts [dict create L 0 R 0 SL 0]
  set unknown {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      lappend unknown "[$inst getName] ([$master getName])"
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {[llength $unknown] || !$total} {
    check 0 "slvt share" "[llength $unknown] cells of no known flavour, $total of a known one" "every cell LVT, RVT or SLVT"
    detail $unknown
    return
  }
  set share [percent [dict get $counts SL] $total]
  check [expr {$share <= $cap}] "slvt share" \
    [format "%.1f%% of %d cells (SLVT %d, LVT %d, RVT %d)" $share $total [dict get $counts SL] [dict get $counts L] [dict get $counts R]] \
    "at most $cap%"
}

# registers without a scan twin
# spare flops hold no state that a test observes and stay off the chains;
# the spare check judges them
proc check_scan_flops {} {
  set plain {}
  set scan 0
  set spares 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] && [string match spare_*_flop_* [$inst getName]]} {
      incr spares
    } elseif {[string match DFF* $name]} {
      lappend plain "[$inst getName] ($name)"
    } elseif {[string match SDF* $name]} {
      incr scan
    }
  }
  set text "$scan scan flops, [llength $plain] plain"
  if {$spares} {
    append text ", $spares spare flops off the chains"
  }
  check [expr {![llength $plain] && $scan}] "scan flops" $text "no DFF master"
  detail $plain
}

# routing layers
# every set_routing_layers of the level's flow scripts is read, and its top
# signal and clock layers are held to the level's top layer
proc check_routing_setting {flow_dir top_layer} {
  set top_level [[$::tech findLayer $top_layer] getRoutingLevel]
  set found {}
  set wrong {}
  foreach script [lsort [glob -nocomplain -directory $flow_dir *.tcl]] {
    set file [open $script]
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      if {![regexp {^\s*set_routing_layers\s} $line]} {
        continue
      }
      set ranges [regexp -all -inline {\-(signal|clock)\s+(\S+)-(\S+)} $line]
      if {![llength $ranges]} {
        lappend wrong "[file tail $script]:$number cannot be read: [string trim $line]"
        continue
      }
      foreach {all kind low high} $ranges {
        lappend found "$kind $low-$high"
        foreach layer [list $low $high] {
          set object [$::tech findLayer $layer]
          if {$object eq "NULL" || [$object getType] ne "ROUTING"} {
            lappend wrong "[file tail $script]:$number names no routing layer $layer"
          }
        }
        set object [$::tech findLayer $high]
        if {$object ne "NULL" && [$object getRoutingLevel] > $top_level} {
          lappend wrong "[file tail $script]:$number routes $kind up to $high"
        }
      }
    }
    close $file
  }
  if {![llength $found] && ![llength $wrong]} {
    check 0 "routing setting" "no set_routing_layers in [file tail $flow_dir]/*.tcl" "top layer $top_layer"
    return
  }
  check [expr {![llength $wrong]}] "routing setting" [join [lsort -unique $found] ", "] "top layer $top_layer"
  detail $wrong
}

# routed signal wires above the level's top layer
proc check_routed_wires {top_layer} {
  set top_level [[$::tech findLayer $top_layer] getRoutingLevel]
  set routed 0
  set high {}
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    set layers {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION || $opcode == $::odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend layers [$layer getName]
        }
      }
    }
    if {[llength $layers]} {
      lappend high "[$net getName] on [join [lsort -unique $layers] {, }]"
    }
  }
  if {!$routed} {
    not_checked "routed wires" "no signal net is routed yet"
    return
  }
  check [expr {![llength $high]}] "routed wires" "$routed routed signal nets, [llength $high] above $top_layer" "none above $top_layer"
  detail $high
}

# scan chains
# each chain is followed from its scan input through buffers, inverters and
# lockup latches, scan flops (SI to QN) and tiles (scan_in[n] to scan_out[n]),
# to the scan output of the same number
proc scan_step {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> number]} {
      return [list tile [$inst findITerm "scan_out\[$number\]"]]
    }
    return {}
  }
  if {[string match SDF* $name] && $pin eq "SI"} {
    return [list flop [$inst findITerm QN]]
  }
  if {[regexp {^(BUF|HB)} $name] && $pin eq "A"} {
    return [list pass [$inst findITerm Y]]
  }
  if {[regexp {^(INV|CKINV)} $name] && $pin eq "A"} {
    return [list invert [$inst findITerm Y]]
  }
  if {[regexp {^(DLL|DHL)} $name] && $pin eq "D"} {
    return [list pass [$inst findITerm Q]]
  }
  return {}
}

# scan elements that a net reaches through cells that only pass it on, each
# with the number of inverters on the way
proc scan_next {net depth {inversions 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 16} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set step [scan_step $iterm]
    if {![llength $step]} {
      continue
    }
    lassign $step kind output
    if {$kind eq "pass"} {
      lappend found {*}[scan_next [$output getNet] [expr {$depth + 1}] $inversions]
    } elseif {$kind eq "invert"} {
      lappend found {*}[scan_next [$output getNet] [expr {$depth + 1}] [expr {$inversions + 1}]]
    } else {
      lappend found [list $kind $iterm $inversions]
    }
  }
  return $found
}

proc check_scan_chains {expected} {
  set flops {}
  set loops 0
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
      if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr loops
      }
    }
  }
  set inputs {}
  set driven 0
  foreach bterm [$::block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> number]} {
      lappend inputs [list $number $bterm]
      if {[llength [scan_next [$bterm getNet] 0]]} {
        incr driven
      }
    }
  }
  set inputs [lsort -integer -index 0 $inputs]

  # before stitching the scan outputs are tied off and no scan input is read
  set tied 1
  foreach bterm [$::block getBTerms] {
    if {![string match {scan_out\[*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {!$driven && $tied} {
    not_checked "scan chains" "not stitched: scan outputs tied off, no scan input read, $loops of [llength $flops] SI pins on their own QN"
    return
  }

  set faults {}
  set lengths {}
  set complete 0
  set seen [dict create]
  foreach entry $inputs {
    lassign $entry number bterm
    set net [$bterm getNet]
    set length 0
    set tiles 0
    set inversions 0
    while {1} {
      set next [scan_next $net 0]
      if {[llength $next] != 1} {
        lappend faults "chain $number: net [expr {$net eq {NULL} ? {none} : [$net getName]}] reaches [llength $next] scan elements after $length flops"
        break
      }
      lassign [lindex $next 0] kind object passed
      incr inversions $passed
      if {$kind eq "port"} {
        if {[$object getName] eq "scan_out\[$number\]"} {
          incr complete
          set ::scan_chains($number) [list $length [expr {$inversions % 2}] $tiles]
        } else {
          lappend faults "chain $number ends at [$object getName]"
        }
        break
      }
      set key "[[$object getInst] getName]/[[$object getMTerm] getName]"
      if {[dict exists $seen $key]} {
        lappend faults "chain $number meets $key a second time"
        break
      }
      dict set seen $key $number
      if {$kind eq "flop"} {
        incr length
        incr inversions
        set net [[[$object getInst] findITerm QN] getNet]
      } else {
        incr tiles
        regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> inner
        set net [[[$object getInst] findITerm "scan_out\[$inner\]"] getNet]
      }
    }
    lappend lengths "$number: $length flops[expr {$tiles ? ", $tiles tile chains" : ""}]"
  }
  set on_chains 0
  foreach inst $flops {
    if {[dict exists $seen "[$inst getName]/SI"]} {
      incr on_chains
    }
  }
  if {$on_chains != [llength $flops]} {
    lappend faults "[expr {[llength $flops] - $on_chains}] of [llength $flops] scan flops on no chain"
  }
  set tile_chains 0
  set tile_chains_on 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^scan_in\[[0-9]+\]$} [[$iterm getMTerm] getName]]} {
        incr tile_chains
        if {[dict exists $seen "[$inst getName]/[[$iterm getMTerm] getName]"]} {
          incr tile_chains_on
        }
      }
    }
  }
  if {$tile_chains_on != $tile_chains} {
    lappend faults "[expr {$tile_chains - $tile_chains_on}] of $tile_chains tile chains on no chain"
  }
  if {[llength $inputs] != $expected} {
    lappend faults "[llength $inputs] scan inputs"
  }
  set figure "$complete chains from scan_in\[n\] to scan_out\[n\], $on_chains of [llength $flops] flops"
  if {$tile_chains} {
    append figure ", $tile_chains_on of $tile_chains tile chains"
  }
  check [expr {$complete == $expected && ![llength $faults]}] "scan chains" $figure "exactly $expected"
  detail $lengths 20
  detail $faults
}
