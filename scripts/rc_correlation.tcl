set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set block [setting BLOCK tlc_port]
set stage_dir [setting STAGE_DIR [file join build $block]]
set out_dir [setting OUT_DIR [file join build checks rc_correlation $block]]
set threads [setting THREADS 4]
set rc_file [setting RC_FILE [file join build tech [expr {$block eq "privet_tlc" ? "rc_top.tcl" : "rc_partition.tcl"}]]]
set judged_layers {M2 M3 M4 M5 M6}
set layer_limit 10.0
set total_limit 5.0

# routed database, the final one where it exists
set database [file join $stage_dir 6_final.odb]
set spef [file join $stage_dir 6_final.spef]
if {![file readable $database]} {
  set database [file join $stage_dir 5_route.odb]
  set spef {}
}
foreach file [concat [list $database $rc_file] $spef] {
  if {![file readable $file]} {
    puts "FAIL  rc correlation: no $file"
    exit 1
  }
}
file mkdir $out_dir

# per-layer figures from the technology setup's own check
set report [file join $out_dir rc_check.rpt]
file delete $report
set log [file join $out_dir rc_check.log]
set status [catch {exec timeout 3600 openroad -python -no_init -exit -threads $threads \
  flow/tech/rc_check.py $database $rc_file $report > $log 2>@1}]
if {![file readable $report]} {
  puts "FAIL  rc correlation: rc_check.py wrote no report, see $log"
  exit 1
}
set input [open $report r]
set text [read $input]
close $input
set verdict [lindex [regexp -inline -line {^RC CHECK (PASS|FAIL)$} $text] 1]
if {$verdict eq {} || ($status != 0) != ($verdict eq "FAIL")} {
  puts "FAIL  rc correlation: rc_check.py did not finish, see $log"
  exit 1
}

set number {(-?[0-9.]+)}
set rows {}
foreach line [split $text "\n"] {
  if {[regexp "^(M\\d+)\\s+$number\\s+$number\\s+$number\\s+$number\\s+$number\\s+$number\\s+$number%$" $line \
      -> layer length occupancy extracted estimate extracted_per_um estimate_per_um error]} {
    lappend rows [list $layer $length $estimate $extracted $error]
  } elseif {[regexp {^M\d+ } $line]} {
    puts "FAIL  rc correlation: unread line in $report: $line"
    exit 1
  }
}
if {![regexp -line "^vias\\s+$number\\s+$number$" $text -> via_extracted via_estimate] ||
    ![regexp -line "^total\\s+$number\\s+$number\\s+$number\\s+$number%$" $text \
      -> total_length total_extracted total_estimate total_error]} {
  puts "FAIL  rc correlation: no total in $report"
  exit 1
}

# table
set failures {}
set lines {}
lappend lines [format "%-13s %12s %14s %15s %8s %6s  %s" layer {length (um)} {estimate (fF)} {extracted (fF)} error limit result]
proc judge {name error limit} {
  if {abs($error) <= $limit} {
    return ok
  }
  lappend ::failures [format "%s off by %.1f%%, limit %.0f%%" $name $error $limit]
  return FAIL
}
foreach layer $judged_layers {
  if {[lsearch -index 0 $rows $layer] < 0} {
    lappend failures "$layer has no routed wire in $database"
  }
}
foreach row $rows {
  lassign $row layer length estimate extracted error
  if {$layer in $judged_layers} {
    set limit [format %.0f%% $layer_limit]
    set result [judge $layer $error $layer_limit]
  } else {
    set limit -
    set result {not judged}
  }
  lappend lines [format "%-13s %12.1f %14.1f %15.1f %7.1f%% %6s  %s" $layer $length $estimate $extracted $error $limit $result]
}
lappend lines [format "%-13s %12s %14s %15.1f" vias {} {} $via_extracted]
lappend lines [format "%-13s %12.1f %14.1f %15.1f %7.1f%% %5.0f%%  %s" total $total_length $total_estimate \
  $total_extracted $total_error $total_limit [judge total $total_error $total_limit]]

# total wire capacitance of the sign-off SPEF
if {$spef ne {}} {
  set scale {}
  set spef_total 0.0
  set nets 0
  foreach line [split [exec grep -E {^\*(C_UNIT|D_NET) } $spef] "\n"] {
    if {[regexp {^\*C_UNIT ([0-9.]+) (FF|PF)$} $line -> value unit]} {
      set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
    } elseif {[regexp {^\*D_NET \S+ ([0-9.eE+-]+)$} $line -> capacitance]} {
      set spef_total [expr {$spef_total + $capacitance}]
      incr nets
    } else {
      puts "FAIL  rc correlation: unread SPEF line: $line"
      exit 1
    }
  }
  if {$scale eq {} || $nets == 0} {
    puts "FAIL  rc correlation: no capacitance unit or net in $spef"
    exit 1
  }
  set spef_total [expr {$spef_total * $scale}]
  set spef_error [expr {100.0 * ($total_estimate / $spef_total - 1.0)}]
  lappend lines [format "%-13s %12s %14.1f %15.1f %7.1f%% %5.0f%%  %s" {total, SPEF} {} $total_estimate \
    $spef_total $spef_error $total_limit [judge "total against the SPEF" $spef_error $total_limit]]
}

puts "pre-route RC of $rc_file against extraction of $database"
puts [join $lines "\n"]
puts ""
foreach line [regexp -all -inline -line {^FAIL .*$} $text] {
  lappend failures [string range $line 5 end]
}
foreach failure [lsort -unique $failures] {
  puts "FAIL  rc correlation: $failure"
}
if {$failures ne {}} {
  exit 1
}
puts [format "ok    rc correlation: total within %.0f%%, M2 to M6 within %.0f%%" $total_limit $layer_limit]
