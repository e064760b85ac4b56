# Lists the pins of named nets, with their cells and places, and those of each driver's input net.
#   NET_PINS_DB        database (default build/flow/eco3/mangabey.odb)
#   NET_PINS_NETS      net names, separated by spaces
#   NET_PINS_STRANDED  1: instead, list every net whose farthest antenna diode lies over NET_PINS_FAR um (default
#                      100) farther from its driver than its farthest logic load, and fail if there is one
# It fails on a net that the database does not hold.
set db [expr {[info exists ::env(NET_PINS_DB)] ? $::env(NET_PINS_DB) : "build/flow/eco3/mangabey.odb"}]
set stranded_mode [expr {[info exists ::env(NET_PINS_STRANDED)] && $::env(NET_PINS_STRANDED)}]
if {!$stranded_mode && (![info exists ::env(NET_PINS_NETS)] || [llength $::env(NET_PINS_NETS)] == 0)} {
  utl::error FLW 910 "no nets named (NET_PINS_NETS)"
}
read_db $db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# stranded diodes
if {$stranded_mode} {
  set far [expr {[info exists ::env(NET_PINS_FAR)] ? $::env(NET_PINS_FAR) : 100.0}]
  set diode_nets 0
  set diodes 0
  set stranded {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    set ports [$net getBTerms]
    set source ""
    if {$driver ne ""} {
      set source [$driver getBBox]
    } elseif {[llength $ports] > 0} {
      set source [[lindex $ports 0] getBBox]
    }
    set logic_reach 0.0
    set diode_reach -1.0
    set net_diodes 0
    foreach iterm $loads {
      if {$source eq ""} {
        break
      }
      set box [$iterm getBBox]
      set distance [expr {(abs([$box xCenter] - [$source xCenter]) + abs([$box yCenter] - [$source yCenter])) / $dbu}]
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr net_diodes
        set diode_reach [expr {max($diode_reach, $distance)}]
      } else {
        set logic_reach [expr {max($logic_reach, $distance)}]
      }
    }
    if {$net_diodes == 0} {
      continue
    }
    incr diode_nets
    incr diodes $net_diodes
    if {$diode_reach > $logic_reach + $far} {
      lappend stranded [list [$net getName] $net_diodes $logic_reach $diode_reach]
    }
  }
  puts [format "nets with antenna diodes: %d, diodes: %d" $diode_nets $diodes]
  foreach row $stranded {
    lassign $row name count logic_reach diode_reach
    puts [format "stranded: %s, %d diodes, logic loads within %.0f um of the driver, a diode at %.0f um" \
      $name $count $logic_reach $diode_reach]
  }
  if {[llength $stranded] > 0} {
    utl::error FLW 912 "[llength $stranded] nets with a diode over $far um beyond their farthest logic load in $db"
  }
  puts "no net with a diode over $far um beyond its farthest logic load"
  exit 0
}

proc print_pins {net indent} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    puts [format "%s%-5s %s/%s (%s) at %.0f %.0f um" $indent [expr {[$iterm isOutputSignal] ? "drive" : "load"}] \
      [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
  }
}

foreach name $::env(NET_PINS_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 911 "net $name not found in $db"
  }
  puts "$name:"
  print_pins $net "  "
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        puts "  input net [[$input getNet] getName] of [[$iterm getInst] getName]:"
        print_pins [$input getNet] "    "
      }
    }
  }
}
