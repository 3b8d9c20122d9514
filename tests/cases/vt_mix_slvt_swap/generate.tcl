# The placed partition with every second LVT logic cell swapped to its SLVT
# twin, which puts about half the cells in SLVT.
set source $::env(SOURCE_DB)
set target $::env(TARGET_DB)

read_db $source
set database [ord::get_db]
set swapped 0
set index 0
foreach instance [[ord::get_db_block] getInsts] {
  set name [[$instance getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem] || [[$instance getMaster] getType] ne "CORE"} {
    continue
  }
  incr index
  set twin [$database findMaster ${stem}SL]
  if {$index % 2 == 0 && $twin ne "NULL"} {
    $instance swapMaster $twin
    incr swapped
  }
}
puts "swapped $swapped of $index LVT cells to SLVT"

file mkdir [file dirname $target]
write_db $target
