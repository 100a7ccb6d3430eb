set node_netlist $::env(FLAT_NODE_NETLIST)
set node_spef $::env(FLAT_NODE_SPEF)
set tile_view $::env(FLAT_TILE_VIEW)
set libraries $::env(FLAT_LIBERTY)
set sdc $::env(FLAT_SDC)
set resolved $::env(FLAT_RESOLVED_SDC)

foreach file [list $node_netlist $node_spef $tile_view $sdc {*}$libraries] {
  if {![file readable $file]} {
    error "flat timing: no $file"
  }
}

# the node as its own flow sees it, with the tiles as their timing views
foreach library [list {*}$libraries $tile_view] {
  read_liberty $library
}
read_verilog $node_netlist
link_design qrd_node
read_spef $node_spef

# the SDC sets its port budgets at the mean clock arrival of the registers
# that it sees. read flat, the tiles' registers would move that reference, so
# it is resolved here, with the node's registers alone, and written out with
# the reference pins it chose. the warnings of this reading on the node are
# the flow gate's, and the flat session judges the file written here.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $resolved
