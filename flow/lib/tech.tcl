set tech_dir [file join $root build tech]
if {![file exists [file join $tech_dir tech.tcl]]} {
  error "no technology setup in $tech_dir, run make tech first"
}
source [file join $tech_dir tech.tcl]

set flow_corners {}
foreach role {slow fast} {
  foreach corner $corners {
    if {$corner_role($corner) eq $role} {
      lappend flow_corners $corner
    }
  }
}
if {[llength $flow_corners] != 2} {
  error "technology setup gives no slow and fast corner pair: $flow_corners"
}

proc partition_view {name suffix} {
  return [file join $::root build $name views $name$suffix]
}

proc read_technology {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach partition $::partitions {
    read_lef [partition_view $partition .lef]
  }
}

# The SRAM views are typical only, so every corner reads them and the
# constraints derate them.
proc read_libraries {{corners {}}} {
  if {$corners eq {}} {
    set corners $::flow_corners
  }
  # timing groups on output pins, read as the kit means them
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::corner_libs($corner) $::macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach partition $::partitions {
      read_liberty -corner $corner [partition_view $partition _$::corner_role($corner).lib]
    }
  }
}

proc set_tech_rc {} {
  source $::rc_file
}

# kit items outside the technology setup
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_ports {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}
# both flavours, since the filler placer fills beside SLVT cells only with
# SLVT fillers
set filler_cells {}
foreach flavour {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$flavour
  }
}

proc make_tech_tracks {} {
  source [file join $::platform_dir openRoad make_tracks.tcl]
}
