# The partition's netlist under another module name, so that the top's four
# instances of tlc_port find no netlist to link to.
lassign $argv source target

set input [open $source r]
set text [read $input]
close $input

set renamed [regsub -all -line {^module tlc_port\M} $text {module tlc_port_renamed} text]
if {$renamed != 1} {
  error "expected one module tlc_port in $source, found $renamed"
}
set output [open $target w]
puts -nonewline $output $text
close $output
