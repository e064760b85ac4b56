# Lists the signal nets whose routed wire is longest against their pins' bounding box (half perimeter), with the
# length of their global-route guides, so that a detour can be told to come from the global or the detailed router.
# Usage: DETOUR_DB=build/flow/route/mangabey.odb DETOUR_REPORT=file openroad -no_init -exit scripts/net_detours.tcl
set db_file $::env(DETOUR_DB)
set report_file $::env(DETOUR_REPORT)
set count [expr {[info exists ::env(DETOUR_COUNT)] ? $::env(DETOUR_COUNT) : 40}]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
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
  # routed length: the sum of the steps between successive points of each path in the wire
  set length 0
  set last {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  set length [expr {double($length) / $dbu}]
  set guide 0.0
  foreach g [$net getGuides] {
    set box [$g getBox]
    set guide [expr {$guide + double(max([$box dx], [$box dy])) / $dbu}]
  }
  if {$length > 200.0} {
    lappend rows [list [$net getName] [llength $xs] $hpwl $length $guide [expr {$length / max($hpwl, 1.0)}]]
  }
}
if {$routed == 0} {
  utl::error FLW 901 "no routed net in $db_file"
}
set rows [lsort -real -decreasing -index 5 $rows]
set out [open $report_file w]
puts $out "# nets over 200 um of wire, by wire length over the pins' half perimeter; guide = summed long sides of the guide boxes"
puts $out [format "%-60s %5s %9s %9s %9s %6s" net pins hpwl_um wire_um guide_um ratio]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row name pins hpwl length guide ratio
  puts $out [format "%-60s %5d %9.1f %9.1f %9.1f %6.2f" $name $pins $hpwl $length $guide $ratio]
}
close $out
puts "net_detours: $routed routed nets, [llength $rows] over 200 um, report in $report_file"
