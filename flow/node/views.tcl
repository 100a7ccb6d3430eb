set flow_dir [file dirname [info script]]
set build $::env(NODE_BUILD)
set views $::env(NODE_VIEWS)
set step $::env(VIEWS_STEP)
source $flow_dir/libs.tcl

read_db $build/final.odb
set block [ord::get_db_block]

proc microns {value} {
  format %.4f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_fields {box} {
  list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# abstract
# the tool's abstract covers the bounding box, so the outline, the pins and
# the supply straps are dumped beside it for the L-shaped LEF
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/abstract.lef
  set dump [open $views/layout.tsv w]
  set die [$block getDieArea]
  puts $dump [join [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] "\t"]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    puts $dump [join [list outline [microns [lindex $point 0]] [microns [lindex $point 1]]] "\t"]
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $dump [join [list layer [$layer getName] [$layer getRoutingLevel] [$layer getDirection]] "\t"]
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $dump [join [concat port [$term getName] [$term getIoType] [$term getSigType] [box_fields $box]] "\t"]
      }
    }
  }
  set supply_layers $::env(VIEWS_SUPPLY_LAYERS)
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
          puts $dump [join [concat strap [$net getName] [$net getSigType] [box_fields $box]] "\t"]
        }
      }
    }
  }
  close $dump
  exit
}

read_spef $build/final.spef
set ::clock_tree_built 1

# constraints of one sign-off mode at this corner
# the reference registers of the port budgets follow the corner's clock
# arrivals, so each corner writes its own copy
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(NODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $views/qrd_node_${mode}_[string tolower $corner].sdc
  exit
}

# timing model of this corner alone, with no driving cell on the ports
if {$step ne "liberty"} {
  error "views: unknown step $step"
}
set ::PORT_DRIVERS 0
read_sdc $::env(NODE_SDC)
write_sdc [file join $views work constraints_[string tolower $corner].sdc]
write_timing_model -library_name qrd_node_[string tolower $corner] $views/qrd_node_[string tolower $corner].lib
