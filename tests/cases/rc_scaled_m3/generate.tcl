# The partition's per-layer RC with the M3 capacitance raised by a quarter,
# which moves M3 and the total out of their limits.
lassign $argv source target

set input [open $source r]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input

set scaled 0
set output [open $target w]
foreach line $lines {
  if {[regexp {^(set_layer_rc -layer M3 -resistance \S+ -capacitance )(\S+)$} $line -> head capacitance]} {
    set line [format "%s%.5e" $head [expr {$capacitance * 1.25}]]
    incr scaled
  }
  puts $output $line
}
close $output
if {$scaled != 1} {
  error "expected one M3 line in $source, found $scaled"
}
