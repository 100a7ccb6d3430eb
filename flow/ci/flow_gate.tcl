set design $::env(GATE_DESIGN)
set routed $::env(GATE_ROUTED)
set stage [expr {$routed ? "routed" : "placed"}]
source $::env(GATE_FLOW)/libs.tcl

# results
# each item ends as ok, FAIL, waived (a row of the pending list covers its
# figure) or not checked
set results [dict create]
set not_checked {}

proc figure {item text} {
  puts [format "%-7s %-14s %s" "" $item $text]
}

proc judge {item value limit {worse_when above}} {
  set fault [expr {$worse_when eq "above" ? $value > $limit : $value < $limit}]
  if {!$fault} {
    dict set ::results $item ok
    puts [format "%-7s %-14s %s" ok $item $value]
    return
  }
  set key $::design:flow:$item
  if {[dict exists $::pending $key]} {
    lassign [dict get $::pending $key] bound reason
    set covered [expr {$worse_when eq "above" ? $value <= $bound : $value >= $bound}]
    if {$covered} {
      dict set ::results $item waived
      puts [format "%-7s %-14s %s, pending at %s: %s" waived $item $value $bound $reason]
      return
    }
    puts [format "%-7s %-14s %s, worse than the pending figure %s" FAIL $item $value $bound]
  } else {
    puts [format "%-7s %-14s %s, limit %s" FAIL $item $value $limit]
  }
  dict set ::results $item FAIL
}

proc cannot_check {item why} {
  puts [format "%-7s %-14s cannot be checked: %s" FAIL $item $why]
  dict set ::results $item FAIL
}

proc skip {item why} {
  puts [format "%-7s %-14s not checked: %s" -- $item $why]
  lappend ::not_checked $item
}

# pending rows
# a row reads "design:flow:item  figure: reason"
set pending [dict create]
if {![file exists $::env(GATE_PENDING)]} {
  puts "pending: no list at $::env(GATE_PENDING)"
  set handle [open /dev/null r]
} else {
  set handle [open $::env(GATE_PENDING) r]
}
while {[gets $handle line] >= 0} {
  if {![string match "$design:flow:*" $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9]+(?:\.[0-9]+)?)\s*:\s*(\S.*)$} $line -> key bound reason]} {
    close $handle
    cannot_check pending "unread row: $line"
    exit 1
  }
  dict set pending $key [list $bound $reason]
  puts "pending: $key at $bound"
}
close $handle

read_db $::env(GATE_DB)
set block [ord::get_db_block]
puts "flow gate: $design, $stage database $::env(GATE_DB)"

# parasitics
# extracted ones of a routed database, read ahead of the constraints as in
# the routed stage, since the port budgets count from a register's clock
# arrival when the SDC is read; or estimates from the placement
if {$routed} {
  foreach role $corners {
    read_spef -corner $role $::env(GATE_SPEF)
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# constraints
# a name that matches nothing leaves its constraint out with a warning only,
# so every warning of read_sdc counts
if {$routed} {
  set ::clock_tree_built 1
}
set sdc_log ""
if {[catch {tee -quiet -variable sdc_log [list read_sdc $::env(GATE_SDC)]} message]} {
  cannot_check sdc "read_sdc stopped: $message"
} else {
  set sdc_warnings 0
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      figure sdc [string trim $line]
      incr sdc_warnings
    }
  }
  judge sdc $sdc_warnings 0
}

# output budgets
# where the flow's routed stage sets the output delays as the sign-off counts
# them (GATE_OUTPUTS), the gate does too: the late arrival at the slow corner
# for setup, the early one at the fast corner for hold
if {[info exists ::env(GATE_OUTPUTS)] && $routed} {
  set output_scenes {slow fast}
  source $::env(GATE_OUTPUTS)
}

# unconstrained endpoints
# the verbose form lists the pins under each count, indented. inputs that the
# sign-off configuration lists as unread reach no register and are left out.
set unread {}
if {[info exists ::env(GATE_UNREAD)]} {
  set unread $::env(GATE_UNREAD)
}
set setup_log ""
tee -quiet -variable setup_log {check_setup -verbose}
set gaps 0
set listed 0
set skipped 0
set section ""
foreach line [split $setup_log "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {There (?:are|is) ([0-9]+) (.*?)\.?$} $line -> count what]} {
    figure unconstrained "$count $what"
    incr gaps $count
    set listed 0
    set section $what
  } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
    set bus [regsub {\[[0-9]+\]$} $name ""]
    if {[string match "unconstrained endpoint*" $section]
        && ([lsearch -exact $unread $name] >= 0 || [lsearch -exact $unread $bus] >= 0)} {
      incr gaps -1
      incr skipped
    } elseif {[incr listed] <= 5} {
      figure unconstrained "  $name"
    }
  } else {
    cannot_check unconstrained "unread line: $line"
  }
}
if {$skipped} {
  figure unconstrained "$skipped of them are inputs listed as unread"
}
if {![dict exists $results unconstrained]} {
  judge unconstrained $gaps 0
}

# placement
# cells are checked against rows and sites, and macros against the die and
# each other
set placement_log ""
set status [catch {tee -quiet -variable placement_log {check_placement -verbose}} message]
set placement_faults 0
foreach line [split $placement_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    figure placement [string trim $line]
  }
  if {[regexp {check failed \(([0-9]+)\)} $line -> count]} {
    incr placement_faults $count
  }
}
if {$status && $placement_faults == 0} {
  cannot_check placement "check_placement stopped: $message"
}
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    figure placement "macro [$inst getName] is not placed"
    incr placement_faults
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    figure placement "macro [$inst getName] leaves the die"
    incr placement_faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      figure placement "macros [$inst getName] and [$other getName] overlap"
      incr placement_faults
    }
  }
  lappend macros $inst
}
figure placement "[llength $macros] macros, [llength [$block getInsts]] instances"
if {![dict exists $results placement]} {
  judge placement $placement_faults 0
}

# supply pins
set supply_pins 0
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
figure supply "$supply_pins supply pins"
foreach pin [lrange $supply_faults 0 9] {
  figure supply "not on its supply net: $pin"
}
judge supply [llength $supply_faults] 0

# routing
if {$routed} {
  set signal_nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  figure unrouted "$signal_nets nets of two pins or more"
  foreach name [lrange $unrouted 0 9] {
    figure unrouted "no wire: $name"
  }
  judge unrouted [llength $unrouted] 0

  set drc_report $::env(GATE_REPORTS)/gate_drc.rpt
  set drc_log ""
  tee -quiet -variable drc_log [list detailed_route -check_only -output_drc $drc_report]
  if {![regexp {Number of violations = ([0-9]+)} $drc_log -> violations]} {
    cannot_check drc "the router gave no count of violations"
  } else {
    figure drc "report $drc_report"
    judge drc $violations 0
  }
} else {
  skip unrouted "no routes in a placed database"
  skip drc "no routes in a placed database"
}

# timing
# setup at the slow corner and hold at the fast one
foreach {item role delay} {setup slow max hold fast min} {
  if {$item eq "hold" && !$routed} {
    skip hold "clocks are ideal before the clock tree, which hold repair follows"
    continue
  }
  if {$role ni $corners} {
    cannot_check $item "no $role corner"
    continue
  }
  set worst [lindex [find_timing_paths -path_delay $delay -scenes $role -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    cannot_check $item "no timed path at the $role corner"
    continue
  }
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $delay -scenes $role -group_path_count 100000 -slack_max 0] {
    if {[$end slack] < 0} {
      set total [expr {$total + [$end slack] * 1e12}]
      incr failing
    }
  }
  set slack [expr {[$worst slack] * 1e12}]
  figure $item [format "worst %.2f ps at %s, total %.1f ps over %d endpoints" $slack [get_full_name [$worst pin]] $total $failing]
  judge $item [format %.2f $slack] 0 below
}

# result
set failed [dict keys [dict filter $results value FAIL]]
set waived [dict keys [dict filter $results value waived]]
set summary "flow gate $design ($stage):"
if {[llength $failed]} {
  append summary " FAIL on [join $failed {, }]"
} else {
  append summary " PASS"
}
if {[llength $waived]} {
  append summary ", waived [join $waived {, }]"
}
if {[llength $not_checked]} {
  append summary ", not checked [join $not_checked {, }]"
}
puts $summary
exit [expr {[llength $failed] > 0}]
