set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set block $::env(BLOCK)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join build $block $stage.odb]}]
set slvt_limit 32.0

if {![file readable $database]} {
  puts "FAIL  vt mix: no database $database"
  exit 1
}
read_db $database

# library group of each cell, at the slow corner
source build/tech/tech.tcl
suppress_message STA 1212
foreach corner $corners {
  if {$corner_role($corner) eq "slow"} {
    foreach lib $corner_libs($corner) {
      read_liberty $lib
    }
  }
}

set counts {}
set classes {}
set physical 0
set blocks 0
set unknown {}
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  set name [$master getName]
  if {![dict exists $classes $name]} {
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq {} || ![regexp {^asap7sc7p5t_([A-Z]+)_} [get_name [$cell liberty_library]] -> class]} {
      lappend unknown $name
      set class {}
    }
    dict set classes $name $class
  }
  set class [dict get $classes $name]
  if {$class eq {}} {
    continue
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    set vt SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set vt LVT
  } else {
    set vt other
  }
  dict incr counts $class,$vt
  dict incr counts $class,all
  dict incr counts all,$vt
  dict incr counts all,all
}

proc count {key} {
  return [expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0}]
}

puts "vt mix of $block from $database"
puts [format "%-8s %8s %8s %8s %8s %8s" class cells LVT SLVT other SLVT%]
set names [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
foreach class [concat [lsearch -all -inline -not -exact $names all] all] {
  set cells [count $class,all]
  puts [format "%-8s %8d %8d %8d %8d %8.1f" $class $cells [count $class,LVT] [count $class,SLVT] \
    [count $class,other] [expr {100.0 * [count $class,SLVT] / $cells}]]
}
puts "left out: $physical physical-only cells, $blocks macros and partitions"

set failures 0
if {$unknown ne {}} {
  puts "FAIL  vt mix: no Liberty class for [lsort -unique $unknown]"
  incr failures
}
set cells [count all,all]
if {$cells == 0} {
  puts "FAIL  vt mix: no standard cell in $database"
  exit 1
}
set share [expr {100.0 * [count all,SLVT] / $cells}]
if {$share > $slvt_limit} {
  puts [format "FAIL  vt mix: SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]
  incr failures
} else {
  puts [format "ok    vt mix: SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_limit]
}
exit [expr {$failures > 0}]
