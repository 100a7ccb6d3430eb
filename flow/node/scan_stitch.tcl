set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 16
set fabric_chain 16
set band_height [expr {8.0 * $dbu}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc scan_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# clock source of a net
# the net is followed up through clock gates and buffers to its port
proc scan_clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# chain pins
for {set k 0} {$k <= $fabric_chain} {incr k} {
  set pin_in($k) [scan_center [[scan_port scan_in\[$k\]] getBBox]]
  set pin_out($k) [scan_center [[scan_port scan_out\[$k\]] getBBox]]
  lassign $pin_in($k) x0 y0
  lassign $pin_out($k) x1 y1
  set pin_mid($k) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# flops and tiles by clock
set core_root [[[scan_port clk] getNet] getName]
set fabric_root [[[scan_port hclk] getNet] getName]
set core_flops {}
set fabric_flops {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "qrd_tile"} {
    lappend tiles $inst
    continue
  }
  if {![string match SDF* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set cell($name) $inst
  set place($name) [scan_center [$inst getBBox]]
  set branch($name) [[$inst findITerm CLK] getNet]
  set source [scan_clock_source $branch($name)]
  if {$source eq "clk"} {
    lappend core_flops $name
  } elseif {$source eq "hclk"} {
    lappend fabric_flops $name
  } else {
    error "scan stitch: $name is clocked from '$source'"
  }
}
set tile_count [llength $tiles]
if {$tile_count > $core_chains} {
  error "scan stitch: $tile_count tiles for $core_chains core chains"
}

# tiles to chains
# each tile takes the core chain whose pins lie nearest its own scan pins,
# nearest pairs first. the other core chains carry the top's flops alone.
set pairs {}
foreach tile $tiles {
  set tile_pin($tile) [scan_center [[$tile findITerm scan_in\[0\]] getBBox]]
  for {set k 0} {$k < $core_chains} {incr k} {
    lappend pairs [list [scan_distance $tile_pin($tile) $pin_mid($k)] $tile $k]
  }
}
set chain_tile [dict create]
set placed_tiles [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance tile k
  if {[dict exists $chain_tile $k] || [dict exists $placed_tiles $tile]} {
    continue
  }
  dict set chain_tile $k $tile
  dict set placed_tiles $tile $k
}
set top_chains {}
for {set k 0} {$k < $core_chains} {incr k} {
  if {![dict exists $chain_tile $k]} {
    lappend top_chains $k
  }
}

# heads and tails
# every chain starts and ends in the ungated flop nearest its pins. neither end
# is a synchronizer stage, so that no scan output reads a metastable flop.
set taken [dict create]
proc scan_nearest {candidates point root} {
  set best ""
  foreach name $candidates {
    if {[dict exists $::taken $name] || [$::branch($name) getName] ne $root
        || [string match *stage1* $name] || [string match *stage2* $name]} {
      continue
    }
    set distance [scan_distance $::place($name) $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan stitch: no ungated flop left near [lmap value $point {expr {$value / 1000.0}}]"
  }
  dict set ::taken $best 1
  return $best
}
for {set k 0} {$k <= $fabric_chain} {incr k} {
  if {$k == $fabric_chain} {
    set pool $fabric_flops
    set root $fabric_root
  } else {
    set pool $core_flops
    set root $core_root
  }
  set head($k) [scan_nearest $pool $pin_in($k) $root]
  set tail($k) [scan_nearest $pool $pin_out($k) $root]
}

# units
# a gated branch is one unit, so that a chain enters and leaves it once; the
# ungated flops are units of their own
proc scan_units {names} {
  set units [dict create]
  foreach name $names {
    if {[dict exists $::taken $name]} {
      continue
    }
    set net [$::branch($name) getName]
    if {$net eq $::core_root || $net eq $::fabric_root} {
      dict lappend units [list flop $name] $name
    } else {
      dict lappend units [list gated $net] $name
    }
  }
  set found {}
  dict for {key members} $units {
    set x 0.0
    set y 0.0
    foreach name $members {
      set x [expr {$x + [lindex $::place($name) 0]}]
      set y [expr {$y + [lindex $::place($name) 1]}]
    }
    set count [llength $members]
    lappend found [list [expr {$x / $count}] [expr {$y / $count}] $members]
  }
  return $found
}

# serpentine over bands of height, top down or bottom up
proc scan_serpentine {units downward} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    lappend keyed [list [expr {int($y / $::band_height)}] $x $members]
  }
  set bands [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  set order {}
  set flip 0
  foreach band $bands {
    set in_band [lsort -real -index 1 [lsearch -all -inline -exact -integer -index 0 $keyed $band]]
    if {$flip} {
      set in_band [lreverse $in_band]
    }
    foreach entry $in_band {
      lappend order [lindex $entry 2]
    }
    set flip [expr {!$flip}]
  }
  return $order
}

# nearest neighbour inside a gated branch
proc scan_walk {members start} {
  if {[llength $members] == 1} {
    return $members
  }
  set left $members
  set here $start
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach name $left {
      set distance [scan_distance $::place($name) $here]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set name [lindex $left $best]
    lappend order $name
    set here $::place($name)
    set left [lreplace $left $best $best]
  }
  return $order
}

# a body of units leaves its head downward on the west half and comes back up
# on the east half to its tail
proc scan_body {units start} {
  if {![llength $units]} {
    return {}
  }
  set sorted [lsort -real -index 0 $units]
  set total 0
  foreach unit $sorted {
    incr total [llength [lindex $unit 2]]
  }
  set west {}
  set east {}
  set count 0
  foreach unit $sorted {
    if {$count < $total / 2} {
      lappend west $unit
    } else {
      lappend east $unit
    }
    incr count [llength [lindex $unit 2]]
  }
  set order {}
  set here $start
  foreach members [concat [scan_serpentine $west 1] [scan_serpentine $east 0]] {
    set walked [scan_walk $members $here]
    lappend order {*}$walked
    set here $::place([lindex $walked end])
  }
  return $order
}

# top chains
# the top's other core flops are cut by x into equal strips, one a chain, the
# unit at each boundary split so that the strips differ by one flop at most
# with a tile on every core chain there are none, and each of the top's core
# flops joins, by its unit, the chain of the tile whose scan output lies
# nearest, behind that tile, so that no chain hops far into a tile.
if {[llength $top_chains]} {
  set units [lsort -real -index 0 [scan_units $core_flops]]
  set flop_total 0
  foreach unit $units {
    incr flop_total [llength [lindex $unit 2]]
  }
  set strip_count [llength $top_chains]
  set strips {}
  set strip {}
  set room [expr {$flop_total / $strip_count + (0 < $flop_total % $strip_count)}]
  set index 0
  foreach unit $units {
    lassign $unit x y members
    set members [lsort -command {apply {{a b} {
      expr {[lindex $::place($a) 0] < [lindex $::place($b) 0] ? -1 : 1}
    }}} $members]
    while {[llength $members]} {
      if {$room == 0} {
        lappend strips $strip
        set strip {}
        incr index
        set room [expr {$flop_total / $strip_count + ($index < $flop_total % $strip_count)}]
      }
      set part [lrange $members 0 [expr {$room - 1}]]
      set members [lrange $members [llength $part] end]
      incr room -[llength $part]
      set px 0.0
      set py 0.0
      foreach name $part {
        set px [expr {$px + [lindex $place($name) 0]}]
        set py [expr {$py + [lindex $place($name) 1]}]
      }
      lappend strip [list [expr {$px / [llength $part]}] [expr {$py / [llength $part]}] $part]
    }
  }
  lappend strips $strip
  if {[llength $strips] != $strip_count} {
    error "scan stitch: [llength $strips] strips for $strip_count top chains"
  }
  set top_chains [lsort -command {apply {{a b} {
    expr {[lindex $::pin_mid($a) 0] < [lindex $::pin_mid($b) 0] ? -1 : 1}
  }}} $top_chains]
  foreach k $top_chains strip $strips {
    set order($k) [concat [list $head($k)] [scan_body $strip $place($head($k))] [list $tail($k)]]
  }
} elseif {[info exists ::env(NODE_SCAN_SEGMENTS)]} {
  # even segments
  # the top's core flops are cut into one contiguous segment for each tile,
  # of equal count, along a line that runs east along the spine and the bank
  # strip past the northern tiles and comes back west through the southeast
  # quarter past the southern ones, so that each segment lies beside its
  # tile. a unit at a cut is split. the chain-in port registers stay on the
  # chain that the nearest tile rule gives them, walked first and in a body
  # of their own.
  set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set north {}
  set south {}
  foreach tile $tiles {
    lassign $tile_pin($tile) x y
    if {[[$tile getBBox] yMin] > $middle} {
      lappend north [list $x [[$tile getBBox] yMin] $tile]
    } else {
      lappend south [list $x [[$tile getBBox] yMin] $tile]
    }
  }
  set line_tiles {}
  foreach entry [lsort -real -index 0 [lsort -real -index 1 $north]] {
    lappend line_tiles [lindex $entry 2]
  }
  foreach entry [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $south]] {
    lappend line_tiles [lindex $entry 2]
  }

  # port registers first
  set port_pattern {^u_chain_in\.u_skid\.port_}
  set port_units {}
  set line_units {}
  foreach unit [scan_units $core_flops] {
    if {[regexp $port_pattern [lindex $unit 2 0]]} {
      lappend port_units $unit
    } else {
      lappend line_units $unit
    }
  }
  set port_groups [dict create]
  foreach unit $port_units {
    set best ""
    foreach k [dict keys $chain_tile] {
      set distance [scan_distance [lrange $unit 0 1] [scan_center [[[dict get $chain_tile $k] findITerm scan_out\[3\]] getBBox]]]
      if {$best eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    dict lappend port_groups [dict get $chain_tile $best] $unit
  }

  # order along the line: north of the middle by x eastward, south of it by x
  # westward
  set keyed {}
  foreach unit $line_units {
    lassign $unit x y members
    if {$y > $middle} {
      lappend keyed [list 0 $x $y $members]
    } else {
      lappend keyed [list 1 [expr {-$x}] $y $members]
    }
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  set flop_total 0
  foreach unit [concat $keyed $port_units] {
    incr flop_total [llength [lindex $unit end]]
  }
  set tile_total [llength $line_tiles]
  set segment_index 0
  proc segment_room {index} {
    set room [expr {$::flop_total / $::tile_total + ($index < $::flop_total % $::tile_total)}]
    set tile [lindex $::line_tiles $index]
    if {[dict exists $::port_groups $tile]} {
      foreach unit [dict get $::port_groups $tile] {
        incr room -[llength [lindex $unit 2]]
      }
    }
    return $room
  }
  set room [segment_room 0]
  set segment {}
  set segments {}
  foreach unit $keyed {
    lassign $unit side key y members
    set x [expr {$side ? -$key : $key}]
    set members [lsort -command {apply {{a b} {
      expr {[lindex $::place($a) 0] < [lindex $::place($b) 0] ? -1 : 1}
    }}} $members]
    if {$side} {
      set members [lreverse $members]
    }
    while {[llength $members]} {
      if {$room <= 0 && $segment_index < $tile_total - 1} {
        lappend segments $segment
        set segment {}
        incr segment_index
        set room [segment_room $segment_index]
      }
      set part [lrange $members 0 [expr {max(1, $room) - 1}]]
      if {$segment_index == $tile_total - 1} {
        set part $members
      }
      set members [lrange $members [llength $part] end]
      incr room -[llength $part]
      set px 0.0
      set py 0.0
      foreach name $part {
        set px [expr {$px + [lindex $place($name) 0]}]
        set py [expr {$py + [lindex $place($name) 1]}]
      }
      lappend segment [list [expr {$px / [llength $part]}] [expr {$py / [llength $part]}] $part]
    }
  }
  lappend segments $segment
  if {[llength $segments] != $tile_total} {
    error "scan stitch: [llength $segments] segments for $tile_total tiles"
  }
  foreach tile $line_tiles segment $segments {
    set k [dict get $placed_tiles $tile]
    set start [scan_center [[$tile findITerm scan_out\[3\]] getBBox]]
    set body($k) {}
    if {[dict exists $port_groups $tile]} {
      set body($k) [scan_body [dict get $port_groups $tile] $start]
      set start $place([lindex $body($k) end])
    }
    lappend body($k) {*}[scan_body $segment $start]
  }
} else {
  foreach k [dict keys $chain_tile] {
    set tile_out($k) [scan_center [[[dict get $chain_tile $k] findITerm scan_out\[3\]] getBBox]]
    set share($k) {}
  }
  foreach unit [scan_units $core_flops] {
    set best ""
    foreach k [dict keys $chain_tile] {
      set distance [scan_distance [lrange $unit 0 1] $tile_out($k)]
      if {$best eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    lappend share($best) $unit
  }
  foreach k [dict keys $chain_tile] {
    set body($k) [scan_body $share($k) $tile_out($k)]
  }
}

# tile chains pass through the tile's four chains in turn
dict for {k tile} $chain_tile {
  if {[info exists body($k)]} {
    set order($k) [concat [list $head($k) [list tile $tile]] $body($k) [list $tail($k)]]
  } else {
    set order($k) [list $head($k) [list tile $tile] $tail($k)]
  }
}

# fabric chain
set order($fabric_chain) [concat [list $head($fabric_chain)] \
  [scan_body [scan_units $fabric_flops] $place($head($fabric_chain))] [list $tail($fabric_chain)]]

# stitching
# SDFH has QN alone, so every flop inverts what it passes on. a lockup latch
# is put in where the chain moves to another clock branch or into or out of a
# tile, clocked by the branch it leaves, so that the skew between the branches
# never meets the hold of a shift. the tile's own tree lies behind its clock
# pin, which counts as a branch of its own. the latch sits at the capturing
# end, because the half cycle after it must not hold the long wire.
proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set lockups 0
set summary {}
set old_nets {}
set chain_file [open $::env(NODE_BUILD)/scan_chains.tsv w]
puts $chain_file "chain\tposition\tcell\tclock"
for {set k 0} {$k <= $fabric_chain} {incr k} {
  set scan_in [scan_port scan_in\[$k\]]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block scan_in_$k]
    $scan_in connect $source
  }
  set previous_branch ""
  set previous_place $pin_in($k)
  set wire 0
  set chain_lockups 0
  set position 0
  set flops 0
  foreach element $order($k) {
    if {[lindex $element 0] eq "tile"} {
      set tile [lindex $element 1]
      set element_branch [[$tile findITerm clk] getNet]
      set element_key tile
      set element_place $tile_pin($tile)
    } else {
      set element_branch $branch($element)
      set element_key [$element_branch getName]
      set element_place $place($element)
    }
    if {$previous_branch ne "" && ($previous_key ne $element_key || $element_key eq "tile")} {
      set lockup_name scan_lockup_${k}_$chain_lockups
      set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
      $lockup setLocation {*}$element_place
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $source
      [$lockup findITerm CLK] connect $previous_branch
      set source [odb::dbNet_create $block ${lockup_name}_q]
      [$lockup findITerm Q] connect $source
      puts $chain_file "$k\t-\t$lockup_name\t[$previous_branch getName]"
      incr chain_lockups
    }
    incr wire [scan_distance $previous_place $element_place]
    if {[lindex $element 0] eq "tile"} {
      for {set j 0} {$j < 4} {incr j} {
        set tile_in [$tile findITerm scan_in\[$j\]]
        set old [$tile_in getNet]
        if {$old ne "NULL"} {
          lappend old_nets $old
          $tile_in disconnect
        }
        $tile_in connect $source
        set source [scan_net [$tile findITerm scan_out\[$j\]] [$tile getName]_scan_out_$j]
      }
      puts $chain_file "$k\t$position\t[$tile getName]\t[$element_branch getName]"
      set previous_place [scan_center [[$tile findITerm scan_out\[3\]] getBBox]]
    } else {
      set inst $cell($element)
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $source
      set source [scan_net [$inst findITerm QN] ${element}_qn]
      puts $chain_file "$k\t$position\t$element\t[$element_branch getName]"
      set previous_place $element_place
      incr flops
    }
    set previous_branch $element_branch
    set previous_key $element_key
    incr position
  }

  set scan_out [scan_port scan_out\[$k\]]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    $scan_out disconnect
  }
  $scan_out connect $source
  incr wire [scan_distance $previous_place $pin_out($k)]
  incr lockups $chain_lockups
  set what [expr {[dict exists $chain_tile $k] ? "[[dict get $chain_tile $k] getName] and " : ""}]
  lappend summary [format "chain %d: %s%d top flops, %d lockup latches, %.0f um" \
    $k $what $flops $chain_lockups [expr {double($wire) / $dbu}]]
}
close $chain_file

# tie cells that held the scan outputs and the tiles' scan inputs
set removed 0
foreach old [lsort -unique $old_nets] {
  if {[llength [$old getBTerms]]} {
    continue
  }
  set ties {}
  set loads 0
  foreach iterm [$old getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $old
  }
}

# check
# each chain is traced again from its scan input, one scan input a net
set seen [dict create]
set tiles_seen [dict create]
for {set k 0} {$k <= $fabric_chain} {incr k} {
  set net [[scan_port scan_in\[$k\]] getNet]
  set traced {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && $master eq [$lockup_master getName])
          || ([string match scan_in* $pin] && $master eq "qrd_tile")} {
        lappend next $iterm
      }
    }
    if {![llength $next]} {
      break
    }
    if {[llength $next] > 1} {
      error "scan stitch: net [$net getName] feeds [llength $next] scan inputs"
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq [$lockup_master getName]} {
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$master eq "qrd_tile"} {
      regexp {\[([0-3])\]} [[$iterm getMTerm] getName] -> j
      dict incr tiles_seen [$inst getName]
      set net [[$inst findITerm scan_out\[$j\]] getNet]
      if {$j == 0} {
        lappend traced [list tile $inst]
      }
      continue
    }
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      error "scan stitch: $name is reached twice"
    }
    dict set seen $name 1
    lappend traced $name
    set net [[$inst findITerm QN] getNet]
  }
  if {$traced ne $order($k)} {
    error "scan stitch: chain $k traces [llength $traced] elements against [llength $order($k)] stitched"
  }
  if {[scan_port scan_out\[$k\]] ni [$net getBTerms]} {
    error "scan stitch: chain $k does not end at scan_out\[$k\]"
  }
}
set flop_count [expr {[llength $core_flops] + [llength $fabric_flops]}]
if {[dict size $seen] != $flop_count} {
  error "scan stitch: [dict size $seen] of $flop_count flops are on a chain"
}
if {[dict size $tiles_seen] != $tile_count || [lsort -unique [dict values $tiles_seen]] ne {4}} {
  error "scan stitch: [dict size $tiles_seen] of $tile_count tiles are on a chain with all four scan inputs"
}
foreach line $summary {
  puts "scan stitch: $line"
}
puts "scan stitch: [llength $core_flops] core and [llength $fabric_flops] fabric flops and $tile_count tiles on [expr {$fabric_chain + 1}] chains, $lockups lockup latches, $removed tie cells removed"
