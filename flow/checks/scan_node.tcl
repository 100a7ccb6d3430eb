set check_dir [file dirname [info script]]
set macro_lefs [list $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef $::env(TILE_VIEWS)/qrd_tile.lef]
source $check_dir/floorplan_procs.tcl

proc stop {message} {
  puts "scan netlist: $message"
  exit 1
}

proc read_lines {path} {
  if {![file exists $path]} {
    stop "no $path"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  return $lines
}

# node chains
set chain_count $::env(SCAN_CHAINS)
check_scan_chains $chain_count
if {$misses || [array size scan_chains] != $chain_count} {
  stop "the node's chains cannot be traced"
}

# tile chains, as traced in the tile's layout
foreach line [read_lines $::env(SCAN_TILE_CHAINS)] {
  foreach word $line {
    if {[regexp {^\+length([0-9]+)=([0-9]+)$} $word -> inner value]} {
      set tile_length($inner) $value
    } elseif {[regexp {^\+inverted([0-9]+)=([01])$} $word -> inner value]} {
      set tile_inverted($inner) $value
    } else {
      stop "cannot read '$word' in $::env(SCAN_TILE_CHAINS)"
    }
  }
}
if {![array size tile_length] || [array size tile_length] != [array size tile_inverted]} {
  stop "no tile chains in $::env(SCAN_TILE_CHAINS)"
}

# stitched lengths
# the stitch records list one row an element, lockup latches with position
# "-". a tile row of the node stands for the tile's four chains in turn.
set tile_stitched [dict create]
set node_stitched [dict create]
foreach line [lrange [read_lines $::env(SCAN_TILE_STITCH)] 1 end] {
  lassign [split $line "\t"] inner position
  if {$position ne "-"} {
    dict incr tile_stitched $inner
  }
}
set tile_total 0
dict for {inner count} $tile_stitched {
  incr tile_total $count
}
foreach line [lrange [read_lines $::env(SCAN_NODE_STITCH)] 1 end] {
  lassign [split $line "\t"] number position cell
  if {$position eq "-"} {
    continue
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    stop "stitched element $cell of chain $number is not in the layout"
  }
  if {[[$inst getMaster] isBlock]} {
    dict incr node_stitched $number $tile_total
  } else {
    dict incr node_stitched $number
  }
}

# tile chains passed by each node chain
proc tile_passes {number} {
  set net [[$::block findBTerm "scan_in\[$number\]"] getNet]
  set passes {}
  while {1} {
    lassign [lindex [scan_next $net 0] 0] kind object
    if {$kind eq "flop"} {
      set net [[[$object getInst] findITerm QN] getNet]
    } elseif {$kind eq "tile"} {
      regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> inner
      lappend passes [list [$object getInst] $inner]
      set net [[[$object getInst] findITerm "scan_out\[$inner\]"] getNet]
    } else {
      return $passes
    }
  }
}

# full lengths
# a node chain is its own flops plus every tile chain that it passes
set differ 0
set args_file [open $::env(SCAN_PLUSARGS) w]
set table_file [open $::env(SCAN_CHAIN_TABLE) w]
puts $table_file "chain\tlength\tinverted\ttop_flops\ttile\ttile_chains"
for {set number 0} {$number < $chain_count} {incr number} {
  lassign $scan_chains($number) top_flops inverted
  set length $top_flops
  set tile ""
  set inners {}
  foreach pass [tile_passes $number] {
    lassign $pass inst inner
    if {![info exists tile_length($inner)]} {
      stop "chain $number passes tile chain $inner, which the tile does not have"
    }
    incr length $tile_length($inner)
    set inverted [expr {$inverted ^ $tile_inverted($inner)}]
    set name [string map {\\ {}} [$inst getName]]
    if {$tile ne "" && $tile ne $name} {
      stop "chain $number passes more than one tile"
    }
    set tile $name
    lappend inners $inner
  }
  set stitched [expr {[dict exists $node_stitched $number] ? [dict get $node_stitched $number] : 0}]
  set verdict ok
  if {$stitched != $length} {
    set verdict MISS
    incr differ
  }
  puts [format "%-5s chain %-2d %5d flops, stitched %5d, %s%s" $verdict $number $length $stitched \
    [expr {$inverted ? "inverting" : "not inverting"}] [expr {$tile eq "" ? "" : ", through $tile [join $inners {,}]"}]]
  puts $args_file "+length$number=$length +inverted$number=$inverted"
  puts $table_file "$number\t$length\t$inverted\t$top_flops\t$tile\t[join $inners ,]"
}
close $args_file
close $table_file
if {$differ} {
  stop "$differ of $chain_count chains differ from the stitch records"
}

# netlist
# fill, decap and tap cells hold no logic and are left out
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical $master]} {
      lappend physical [$master getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(SCAN_NETLIST)
