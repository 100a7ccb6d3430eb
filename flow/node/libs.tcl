set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set vts L
if {[info exists ::env(ASAP7_VT)]} {
  set vts $::env(ASAP7_VT)
}
set flavours [dict create L LVT R RVT SL SLVT]
set tile_views $::env(TILE_VIEWS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $tile_views/qrd_tile.lef

# one corner, or several by role for repair (CORNERS="slow fast")
set roles [dict create slow SS typical TT fast FF]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
} else {
  set corners {}
}

# the SRAM has a typical view only, which serves every corner
proc read_corner_liberty {role kit_corner} {
  set files {}
  foreach vt $::vts {
    set flavour [dict get $::flavours $vt]
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_*.lib.gz]
    }
    lappend files [glob $::platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_*.lib]
  }
  lappend files $::platform/lib/NLDM/fakeram7_64x256.lib
  set tile_lib [glob -nocomplain $::tile_views/qrd_tile_[string tolower $kit_corner].lib]
  if {![llength $tile_lib]} {
    error "no $kit_corner view of qrd_tile in $::tile_views"
  }
  lappend files [lindex $tile_lib 0]
  dict set ::corner_libs $role $files
  foreach file $files {
    if {$role eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $role $file
    }
  }
}
if {[llength $corners]} {
  foreach role $corners {
    read_corner_liberty $role [dict get $roles $role]
  }
} else {
  read_corner_liberty "" $corner
}

# cells without a scan twin, and the fractional drives that the platform bars
# against congestion
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx*DC_* *x1p*_ASAP7* *xp*_ASAP7*}
