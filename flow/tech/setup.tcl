set platform $::env(FLOW_HOME)/platforms/asap7
set out build/tech
file mkdir $out/lib

# corners
set corners {SS TT FF}
array set corner_role {SS slow TT typical FF fast}

# liberty, uncompressed
proc copy_liberty {from to} {
  set in [open $from rb]
  if {[string match *.gz $from]} {
    zlib push gunzip $in
  }
  set text [read $in]
  close $in
  set outfile [open $to wb]
  puts -nonewline $outfile $text
  close $outfile
  return $text
}

set all_cells {}
foreach corner $corners {
  set libs($corner) {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $vt $corner library, found [llength $found]"
      }
      set name [file rootname [file tail [lindex $found 0]]]
      if {![string match *.lib $name]} {
        set name $name.lib
      }
      set text [copy_liberty [lindex $found 0] $out/lib/$name]
      lappend libs($corner) $out/lib/$name
      foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        lappend all_cells $cell
      }
      if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage($corner)] ||
        ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature($corner)]} {
        error "no operating point in $name"
      }
    }
  }
}
set all_cells [lsort -unique $all_cells]

# macros, typical views only
set macro_libs {}
set macro_lefs {}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  copy_liberty $platform/lib/NLDM/$macro.lib $out/lib/$macro.lib
  lappend macro_libs $out/lib/$macro.lib
  lappend macro_lefs $platform/lef/$macro.lef
}

# dont-use
# The kit's own exclusions come first. DFFHQx4 is the flop that Yosys likes
# best and it has no scan twin. Every register is clocked on the rising edge
# and no latch is wanted outside the clock gate, so the falling-edge and latch
# cells go too. DFFASRHQN stays for the reset synchronizers.
set dont_use_patterns {
  *x1p*_ASAP7_* *xp*_ASAP7_*
  DFFHQx4_* DFFLQ* SDFL* DHL* DLL*
}
# Scan flops are swapped in after floorplan and clock gates are only
# instantiated in RTL, so synthesis must not pick either up on its own.
set synth_extra_patterns {SDF* ICG*}

proc expand {patterns cells} {
  set names {}
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $cells $pattern]
    if {$matched eq {}} {
      error "dont-use pattern $pattern matches no cell"
    }
    lappend names {*}$matched
  }
  return [lsort -unique $names]
}
set dont_use [expand $dont_use_patterns $all_cells]
set synth_dont_use [expand [concat $dont_use_patterns $synth_extra_patterns] $all_cells]

# scan twins
set scan_twins {}
foreach cell $all_cells {
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_S?L)$} $cell -> drive suffix]} {
    set twin SDFHx${drive}_$suffix
    if {[lsearch -exact $all_cells $twin] < 0} {
      error "$cell has no scan twin"
    }
    lappend scan_twins $cell $twin
  }
}

# per-layer RC from the extraction rules
# Track occupancy around a routed wire, by layer. A wire's context (its
# neighbours and the metal under and over it) is weighted by these, so that
# the estimate is the mean of what the extractor sees on a routed partition.
# M2 to M6 are fitted by rc_fit.tcl to the extraction of tlc_port routed on
# its 93 x 248 um floorplan. M1 carries little signal routing there and M7
# none, so they keep assumed figures.
source [file join [file dirname [info script]] rc_model.tcl]
set rules_file $platform/rcx_patterns.rules
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
read_rules $rules_file
read_geometry $tech_lef
set occupancy {M1 0.45 M2 0.46 M3 0.59 M4 0.49 M5 0.42 M6 0.31 M7 0.30}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
# The top's wires run in other company: long M4 and M6 runs packed along the
# north channel, and short M2 and M3 stubs in sparse channels. With the
# partition's figures its estimate was 21.2% low on M6 and 21.3% high on M3
# against the extraction of trial-16's routed top, so M2 to M7 are fitted to
# that extraction for the top.
set top_occupancy {M1 0.45 M2 0.31 M3 0.35 M4 0.56 M5 0.31 M6 0.58 M7 0.47}
# routed signal length (um) by layer, trial-16's top
set top_signal_length {M2 55017 M3 104626 M4 87823 M5 52942 M6 49069 M7 2205}

# The rules carry no via resistance, so the kit's own figures are kept.
set via_lines {}
set platform_rc [open $platform/setRC.tcl r]
while {[gets $platform_rc line] >= 0} {
  if {[regexp {^set_layer_rc -via (V\d+) -resistance ([0-9.eE+-]+)} $line -> via value]} {
    lappend via_lines "set_layer_rc -via $via -resistance $value"
  }
}
close $platform_rc
if {[llength $via_lines] == 0} {
  error "no via resistance in the platform's RC file"
}

# The partition routes to M6 and the top to M7, so each level gets its own
# file. A wire's upper context stops at the level's top routing layer.
foreach {level top} {partition 6 top 7} {
  set rc_file [open $out/rc_$level.tcl w]
  foreach name [lrange $routing_layers 0 [expr {$top - 1}]] {
    set metal [string range $name 1 end]
    set resistance($level,$name) [layer_resistance $name]
    set context [expr {$level eq "top" ? $top_occupancy : $occupancy}]
    set capacitance($level,$name) [layer_capacitance $name $top $context]
    puts $rc_file [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" \
      $name $resistance($level,$name) $capacitance($level,$name)]
  }
  # The top's M8 and M9 carry supply alone. The kit leaves them without
  # resistance, which stops the flow's drop analysis, so they get the
  # rules' figure and a negligible capacitance.
  if {$level eq "top"} {
    foreach name {M8 M9} {
      set metal [string range $name 1 end]
      puts $rc_file [format "set_layer_rc -layer %s -resistance %.5e -capacitance 1e-10" \
        $name [layer_resistance $name]]
    }
  }
  foreach line $via_lines {
    puts $rc_file $line
  }
  # Before global routing a wire takes one RC. The partition's wires are
  # mostly short M2 and M3 runs. The top's long ones lie higher, so the top
  # takes the mean of its layers weighted by their share of the routed
  # length (trial-16's routed top); with M2 and M3 alone and the top's own
  # occupancies, the tree's estimate lost 92.9 ps on one path by global
  # route.
  if {$level eq "top"} {
    set total 0.0
    set r 0.0
    set c 0.0
    foreach {name length} $top_signal_length {
      set total [expr {$total + $length}]
      set r [expr {$r + $length * $resistance($level,$name)}]
      set c [expr {$c + $length * $capacitance($level,$name)}]
    }
    puts $rc_file [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" \
      [expr {$r / $total}] [expr {$c / $total}]]
  } else {
    puts $rc_file "set_wire_rc -signal -layers {M2 M3}"
  }
  puts $rc_file "set_wire_rc -clock -layers {M4 M5}"
  close $rc_file
}

# run-time settings for the flow's tools
set tcl [open $out/tech.tcl w]
puts $tcl "set tech_lef [list $tech_lef]"
puts $tcl "set cell_lefs [list [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]]"
puts $tcl "set macro_lefs [list $macro_lefs]"
puts $tcl "set cell_gds [list [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]]"
puts $tcl "set corners [list $corners]"
foreach corner $corners {
  puts $tcl "set corner_role($corner) $corner_role($corner)"
  puts $tcl "set corner_libs($corner) [list $libs($corner)]"
}
puts $tcl "set macro_libs [list $macro_libs]"
puts $tcl "set dont_use [list $dont_use]"
puts $tcl "set synth_dont_use [list $synth_dont_use]"
puts $tcl "array set scan_twin [list $scan_twins]"
puts $tcl "set rc_partition $out/rc_partition.tcl"
puts $tcl "set rc_top $out/rc_top.tcl"
puts $tcl "set rcx_rules [list $rules_file]"
puts $tcl "set rc_occupancy [list $occupancy]"
close $tcl

# what was derived
puts "corners"
foreach corner $corners {
  puts [format "  %-3s %-8s %.2f V %5s C  %d libraries" $corner $corner_role($corner) \
    $voltage($corner) $temperature($corner) [llength $libs($corner)]]
}
puts "cells: [llength $all_cells] in LVT and SLVT, [llength $dont_use] dont-use, [llength $synth_dont_use] barred in synthesis"
puts "scan twins: [expr {[llength $scan_twins] / 2}]"
puts "per-layer RC (kohm/um, fF/um) from [file tail $rules_file]"
foreach name $routing_layers {
  set line [format "  %-3s pitch %.3f width %.3f occupancy %.2f" $name $::rc_pitch($name) $::rc_width($name) \
    [dict get $occupancy $name]]
  foreach level {partition top} {
    if {[info exists capacitance($level,$name)]} {
      append line [format "  %s R %.4f C %.4f" $level $resistance($level,$name) $capacitance($level,$name)]
    }
  }
  puts $line
}
