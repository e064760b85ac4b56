set database build/flow/eco3/mangabey.odb
if {[info exists ::env(DIE_BOXES_DB)]} {
  set database $::env(DIE_BOXES_DB)
}
if {![info exists ::env(DIE_BOXES_JSON)]} {
  utl::error FLW 940 "no output file named (DIE_BOXES_JSON)"
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_json {box} {
  global dbu
  return [format {[%.3f, %.3f, %.3f, %.3f]} \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# macros by index
set macros {}
foreach inst [$block getInsts] {
  if {[regexp {g_sram\\?\[(\d+)\\?\]\.u_sram/u_macro$} [$inst getName] -> index]} {
    dict set macros $index [box_json [$inst getBBox]]
  }
}
if {[dict size $macros] != 8} {
  utl::error FLW 941 "expected 8 macros u_core.g_sram\[N\].u_sram/u_macro, found [dict size $macros]"
}
set macro_lines {}
foreach index [lsort -integer [dict keys $macros]] {
  lappend macro_lines [format {    {"index": %d, "bank": %d, "box": %s}} $index [expr {$index / 2}] [dict get $macros $index]]
}

set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
  utl::error FLW 942 "sensor instance u_sensor not found"
}

# hub region
set region [$block findRegion hub]
if {$region eq "NULL"} {
  utl::error FLW 943 "region hub not found"
}
set hub_lines {}
foreach box [$region getBoundaries] {
  lappend hub_lines "    [box_json $box]"
}
if {[llength $hub_lines] == 0} {
  utl::error FLW 944 "region hub has no boxes"
}

# pads and bond pads
set pad_lines {}
set bondpad_lines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    lappend pad_lines "    [box_json [$inst getBBox]]"
  } elseif {[string match bondpad* $master]} {
    lappend bondpad_lines "    [box_json [$inst getBBox]]"
  }
}
if {[llength $pad_lines] == 0 || [llength $pad_lines] != [llength $bondpad_lines]} {
  utl::error FLW 945 "found [llength $pad_lines] pads and [llength $bondpad_lines] bond pads"
}

set file [open $::env(DIE_BOXES_JSON) w]
puts $file "{"
puts $file "  \"database\": \"$database\","
puts $file "  \"die\": [box_json [$block getDieArea]],"
puts $file "  \"sensor\": [box_json [$sensor getBBox]],"
puts $file "  \"macros\": \[\n[join $macro_lines ",\n"]\n  \],"
puts $file "  \"hub\": \[\n[join $hub_lines ",\n"]\n  \],"
puts $file "  \"pads\": \[\n[join $pad_lines ",\n"]\n  \],"
puts $file "  \"bondpads\": \[\n[join $bondpad_lines ",\n"]\n  \]"
puts $file "}"
close $file
puts "wrote $::env(DIE_BOXES_JSON): [dict size $macros] macros, [llength $hub_lines] hub boxes, [llength $pad_lines] pads"
