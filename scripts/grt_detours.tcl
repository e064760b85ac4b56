# Global-route detours of the nets with pins over 200 um apart, from report_wire_length's file $out/wirelength.csv
# (sourced by scripts/grt_probe.tcl, or after read_db of its saved database).
# global-route detours: the router's wire length against the pins' half perimeter
set source [open $out/wirelength.csv]
set lines [split [read $source] \n]
close $source
set routed_length [dict create]
foreach line [lrange $lines 1 end] {
  set fields [regexp -all -inline {[^\s,]+} $line]
  if {[llength $fields] >= 3} {
    dict set routed_length [lindex $fields 1] [lindex $fields 2]
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || ![dict exists $routed_length [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  set length [dict get $routed_length [$net getName]]
  if {$hpwl > 200.0} {
    lappend rows [list [$net getName] [llength $xs] $hpwl $length [expr {$length / $hpwl}]]
  }
}
set rows [lsort -real -decreasing -index 4 $rows]
set over2 0
set over3 0
set excess 0.0
foreach row $rows {
  lassign $row name pins hpwl length ratio
  if {$ratio > 2.0} {
    incr over2
    set excess [expr {$excess + $length - $hpwl}]
  }
  if {$ratio > 3.0} {
    incr over3
  }
}
set report [open $out/detours.txt w]
puts $report [format "# nets with pins over 200 um apart (half perimeter): %d; routed over 2x it: %d (%.0f um beyond), over 3x: %d" \
  [llength $rows] $over2 $excess $over3]
puts $report [format "%-60s %5s %9s %9s %6s" net pins hpwl_um route_um ratio]
foreach row [lrange $rows 0 59] {
  lassign $row name pins hpwl length ratio
  puts $report [format "%-60s %5d %9.1f %9.1f %6.2f" $name $pins $hpwl $length $ratio]
}
close $report
puts "grt_probe: [llength $rows] long nets, over 2x: $over2 ($excess um beyond), over 3x: $over3"
