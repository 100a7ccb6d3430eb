source constraints/qrd_node.sdc

# counters
# synthesis builds the status counters' increments as ripple chains of some
# 500 ps, which fit only with the event register beside them. in the
# sixteen-tile node the delivered event comes from chain_out_ready over 300 um
# of wire, so synthesis builds the increments for half the core period.
set counters [get_cells {u_core_ctl.sat_count* u_core_ctl.format_errors* u_core_ctl.dup_rows* u_core_ctl.out_count*}]
set_max_delay [expr {$core_period / 2}] -to $counters
