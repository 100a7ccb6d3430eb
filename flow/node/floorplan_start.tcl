source $flow_dir/libs.tcl
set build $::env(NODE_BUILD)

read_verilog $build/synth.v
link_design qrd_node
read_sdc $::env(NODE_SDC)
source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance, which the grid analysis refuses
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# macros in index order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {\[([0-9]+)} [$inst getName] -> index]} {
      error "no index in the name of [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

set tiles [instances_of qrd_tile]
set srams [instances_of fakeram7_64x256]
if {![llength $tiles] || [llength $srams] != 13} {
  error "expected the tiles and 13 SRAMs, found [llength $tiles] and [llength $srams]"
}
set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]

# placement grid
# macro origins sit on 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so that macro pins land on the top's tracks.
set grid_x 0.432
set grid_y 2.16
set margin 2.16
# plain channels: between the two tile rows, between the two tiles of the
# southeast quarter, and between those tiles and the bank
set channel 10.0
set channel_limit 12.0
# the spine in the north half carries the chain-in, scatter and gather buses
# on M4 and M6 (about 700 wires where it is busiest, against about 1,600
# tracks at this height)
set spine_height 46.0
set north_strip 12.96

source $flow_dir/bank.tcl
