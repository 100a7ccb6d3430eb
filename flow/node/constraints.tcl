# constraints
# the flow's own mode leaves scan_en free, so that one session times shift
# and capture together. NODE_MODES names modes to time side by side instead,
# the flow's own as "flow" and the sign-off's by their names: each is read
# into a mode of its own and timed at every corner of the session.
proc read_constraints {} {
  if {![info exists ::env(NODE_MODES)]} {
    read_sdc $::env(NODE_SDC)
    return
  }
  foreach mode $::env(NODE_MODES) {
    set_mode $mode
    if {$mode eq "flow"} {
      unset -nocomplain ::SIGNOFF_MODE
    } else {
      set ::SIGNOFF_MODE $mode
    }
    read_sdc $::env(NODE_SDC)
  }

  # scenes, once a session. with several corners they are the first mode's
  # scenes, and each later mode gets its own. a session of one corner has a
  # single default scene, which the first new scene replaces, so there every
  # mode gets one.
  if {![info exists ::mode_scenes]} {
    set ::mode_scenes {}
    set modes [lrange $::env(NODE_MODES) 1 end]
    if {[dict exists $::corner_libs ""]} {
      set modes $::env(NODE_MODES)
    }
    foreach mode $modes {
      dict for {role files} $::corner_libs {
        set scene [expr {$role eq "" ? $mode : "${mode}_$role"}]
        define_scene $scene -mode $mode -liberty $files
        lappend ::mode_scenes $scene
      }
    }
  }
  set_mode [lindex $::env(NODE_MODES) 0]
}
