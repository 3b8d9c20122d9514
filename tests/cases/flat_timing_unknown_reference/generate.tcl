# The top's constraints with every port budget's reference register renamed
# to one that the netlist does not hold, so that the budgets would count
# from no register.
lassign $argv source target

set input [open $source r]
set text [read $input]
close $input

set renamed [regsub -all {(-reference_pin \[get_pins \{)[^\}]+(/CLK\}\])} $text {\1no_such_register\2} text]
if {$renamed == 0} {
  error "expected port budgets with a reference register in $source, found none"
}
set output [open $target w]
puts -nonewline $output $text
close $output
