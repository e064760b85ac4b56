set database [expr {[info exists ::env(PINOUT_DB)] ? $::env(PINOUT_DB) : "build/flow/place/mangabey.odb"}]
set sdc [expr {[info exists ::env(PINOUT_SDC)] ? $::env(PINOUT_SDC) : "constraints/mangabey_func.sdc"}]
set compare [expr {[info exists ::env(PINOUT_COMPARE)] ? $::env(PINOUT_COMPARE) : ""}]

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    utl::error FLW 701 "$file not found"
  }
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The self-test swaps two pads, with their bond pads, and writes the copy that the compare must reject.
if {[info exists ::env(PINOUT_SWAP)]} {
  if {[llength $::env(PINOUT_SWAP)] != 2 || ![info exists ::env(PINOUT_SWAP_DB)]} {
    utl::error FLW 708 "PINOUT_SWAP needs two pad instances and PINOUT_SWAP_DB a file to write"
  }
  set pair {}
  foreach name $::env(PINOUT_SWAP) {
    foreach inst_name [list $name IO_BOND_$name] {
      if {[$block findInst $inst_name] eq "NULL"} {
        utl::error FLW 709 "no instance $inst_name to swap"
      }
    }
    lappend pair $name
  }
  lassign $pair first second

  # pads are FIRM, and odb refuses to move them until the status is lowered
  foreach {a b} [list $first $second IO_BOND_$first IO_BOND_$second] {
    set inst_a [$block findInst $a]
    set inst_b [$block findInst $b]
    set status_a [$inst_a getPlacementStatus]
    set status_b [$inst_b getPlacementStatus]
    set orient_a [$inst_a getOrient]
    set location_a [$inst_a getLocation]
    $inst_a setPlacementStatus PLACED
    $inst_b setPlacementStatus PLACED
    $inst_a setOrient [$inst_b getOrient]
    $inst_a setLocation {*}[$inst_b getLocation]
    $inst_b setOrient $orient_a
    $inst_b setLocation {*}$location_a
    $inst_a setPlacementStatus $status_a
    $inst_b setPlacementStatus $status_b
  }

  file mkdir [file dirname $::env(PINOUT_SWAP_DB)]
  write_db $::env(PINOUT_SWAP_DB)
  puts "wrote $::env(PINOUT_SWAP_DB) with $first and $second swapped"
  exit 0
}

# board loads
# The load is in the library's capacitance unit, which is pF for the SG13G2 pad views.
set board_load {}
set source [open $sdc]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_load\M} $line]} {
    continue
  }
  if {![regexp {^\s*set_load\s+([0-9.]+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]\s*$} $line -> load patterns]} {
    utl::error FLW 702 "$sdc: cannot read the line '$line'"
  }
  foreach pattern [string trim $patterns "{}"] {
    lappend board_load [string map {\[ \\\[ \] \\\]} $pattern] [format %g $load]
  }
}
close $source

# supply domains
set domain_of_net {
  VDD "core VDD/VSS" VSS "core VDD/VSS"
  IOVDD "I/O IOVDD/IOVSS" IOVSS "I/O IOVDD/IOVSS"
  AVDD "sensor AVDD/AVSS" AVSS "sensor AVDD/AVSS"
}

proc um {value} {
  global micron
  format %.2f [expr {double($value) / $micron}]
}

# pads and their bond pads
set rows {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $cell]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    utl::error FLW 703 "pad $name is not placed"
  }
  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL"} {
    utl::error FLW 704 "pad $name has no bond pad IO_BOND_$name"
  }
  set bond_box [$bond getBBox]
  set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]
  set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]

  set box [$inst getBBox]
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]

  # counter-clockwise from the north end of the west side
  switch $side {
    west {set key [expr {-$y}]}
    south {set key [expr {1e8 + $x}]}
    east {set key [expr {2e8 + $y}]}
    north {set key [expr {3e8 - $x}]}
  }

  set bond_term [$bond findITerm pad]
  if {$bond_term eq "NULL" || [$bond_term getNet] eq "NULL"} {
    utl::error FLW 705 "bond pad of $name is not connected"
  }
  set net [$bond_term getNet]
  set signal [$net getName]

  if {[$net getSigType] in {POWER GROUND}} {
    set direction supply
    set supply_net $signal
    set drive [expr {[$net getSigType] eq "POWER" ? "power rail" : "ground rail"}]
  } else {
    set port [$block findBTerm $signal]
    if {$port eq "NULL"} {
      utl::error FLW 705 "pad $name is on net $signal, which is no top-level port"
    }
    set direction [string tolower [$port getIoType]]
    set io_supply [$inst findITerm iovdd]
    if {$io_supply eq "NULL" || [$io_supply getNet] eq "NULL"} {
      utl::error FLW 706 "pad $name has no I/O supply connected"
    }
    set supply_net [[$io_supply getNet] getName]
    if {$direction eq "input"} {
      set drive input
    } elseif {[regexp {Out(\d+)mA$} $cell -> current]} {
      set drive "$current mA"
      foreach {pattern load} $board_load {
        if {[string match $pattern $signal]} {
          set drive "$current mA into $load pF"
        }
      }
    } else {
      utl::error FLW 706 "cannot tell the drive of $cell at port $signal"
    }
  }
  if {![dict exists $domain_of_net $supply_net]} {
    utl::error FLW 706 "pad $name belongs to supply $supply_net, which is neither core, I/O nor sensor"
  }

  lappend rows [list $key $side $name $cell [um $x] [um $y] $signal $direction $drive \
    [dict get $domain_of_net $supply_net]]
}
set rows [lsort -real -index 0 $rows]

# table
set header {number side instance cell {x (um)} {y (um)} signal direction {drive or load} supply}
set table {}
set number 0
foreach row $rows {
  lappend table [list [incr number] {*}[lrange $row 1 end]]
}
set widths {}
foreach column $header {
  lappend widths [string length $column]
}
foreach row $table {
  set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
}
set border [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {fields} {
  upvar widths widths
  set cells {}
  foreach width $widths field $fields {
    if {[string is double -strict $field]} {
      lappend cells [format %*s $width $field]
    } else {
      lappend cells [format %-*s $width $field]
    }
  }
  string trimright [join $cells "  "]
}

set stage [file tail [file dirname [file normalize $database]]]
switch $stage {
  place {set origin "the placed database (stage place)"}
  route - final - eco - eco2 - eco3 - eco_clock {set origin "the routed database (stage $stage)"}
  default {set origin "the database of stage $stage"}
}
set die_size "[um [$die dx]] um square"
if {[$die dx] != [$die dy]} {
  set die_size "[um [$die dx]] by [um [$die dy]] um"
}

if {[info exists ::env(PINOUT_OUT)]} {
  set output_name $::env(PINOUT_OUT)
  set output [open $output_name w]
} elseif {$compare ne ""} {
  set output [file tempfile output_name pinout.rst]
} else {
  set output_name doc/pinout.rst
  set output [open $output_name w]
}
puts $output "Pinout"
puts $output "======"
puts $output ""
puts $output "This table is written by ``scripts/pinout.tcl`` from $origin, with the board loads of\
  ``$sdc``. It lists the [llength $table] pads of the ring counter-clockwise as seen from above,\
  starting at the north end of the west side."
puts $output ""
puts $output "The west side runs north to south, the south side west to east, the east side south to north and the\
  north side east to west. The coordinates are the centres of the bond pads in micrometres from the die's lower-left\
  corner, on a die $die_size."
puts $output ""
puts $output $border
puts $output [table_line $header]
puts $output $border
foreach row $table {
  puts $output [table_line $row]
}
puts $output $border
close $output
if {$compare eq "" || [info exists ::env(PINOUT_OUT)]} {
  puts "wrote $output_name, [llength $table] pads"
}

if {$compare eq ""} {
  exit 0
}

# compare with the committed table
proc read_table {file_name} {
  if {![file exists $file_name]} {
    utl::error FLW 707 "$file_name not found"
  }
  set source [open $file_name]
  set lines [split [read $source] "\n"]
  close $source
  set borders [lsearch -all -regexp $lines {^=+( +=+)+\s*$}]
  if {[llength $borders] != 3} {
    utl::error FLW 707 "$file_name holds no pinout table"
  }
  lassign $borders top middle bottom
  set spans {}
  foreach match [regexp -all -indices -inline {=+} [lindex $lines $top]] {
    lappend spans [lindex $match 0]
  }
  set rows {}
  foreach line [list [lindex $lines $top+1] {*}[lrange $lines $middle+1 $bottom-1]] {
    set fields {}
    foreach start $spans end [lrange $spans 1 end] {
      set last [expr {$end eq "" ? "end" : $end - 1}]
      lappend fields [string trim [string range $line $start $last]]
    }
    lappend rows $fields
  }
  return $rows
}

set expected [read_table $compare]
set actual [read_table $output_name]
if {![info exists ::env(PINOUT_OUT)]} {
  file delete $output_name
}
set columns [lindex $expected 0]
if {$columns ne [lindex $actual 0]} {
  utl::error FLW 710 "$compare has the columns {$columns}, the script writes {[lindex $actual 0]}"
}
foreach expected_row [lrange $expected 1 end] actual_row [lrange $actual 1 end] {
  if {$expected_row eq "" || $actual_row eq ""} {
    utl::error FLW 711 "$compare lists [expr {[llength $expected] - 1}] pads, $database has\
      [expr {[llength $actual] - 1}]"
  }
  foreach column $columns want $expected_row have $actual_row {
    if {$want ne $have} {
      utl::error FLW 712 "pad [lindex $expected_row 0] differs in its $column: $compare has '$want',\
        $database has '$have'"
    }
  }
}
puts "pinout of $database matches $compare, [expr {[llength $expected] - 1}] pads"
