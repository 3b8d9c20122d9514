# Drivers with loads but no parasitics. A driver whose net has nothing else
# on it, such as a clock tree's dummy load, has no wire to annotate.
proc unannotated_loaded_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    error "unread annotation report"
  }
  set count 0
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq {} || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne {}} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne {}} {
      set net [get_nets -quiet $name]
    } else {
      incr count
      continue
    }
    if {$net in {{} NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr count
    }
  }
  return $count
}
