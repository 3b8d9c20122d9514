# The placed partition with one stage of a scan chain bypassed: a scan flop's
# SI is moved from the stage before it to that stage's own SI net, so the
# chain is one stage shorter than its chain list says.
set source $::env(SOURCE_DB)
set target $::env(TARGET_DB)

read_db $source
set block [ord::get_db_block]
set done 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || $si eq ""} continue
  set net [$si getNet]
  if {$net eq "NULL"} continue
  # the stage before: a scan flop driving this SI from its QN
  set before {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
      set before [$iterm getInst]
    }
  }
  if {$before eq {}} continue
  set before_si [$before findITerm SI]
  if {$before_si eq "NULL" || $before_si eq ""} continue
  set before_net [$before_si getNet]
  if {$before_net eq "NULL"} continue
  $si disconnect
  $si connect $before_net
  puts "bypassed [$before getName]: [$inst getName]/SI now on [$before_net getName]"
  set done 1
  break
}
if {!$done} {
  error "no chained scan flop in $source"
}

file mkdir [file dirname $target]
write_db $target
