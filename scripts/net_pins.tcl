# Lists the pins of named nets, with their cells and places, and those of each driver's input net.
#   NET_PINS_DB    database (default build/flow/eco3/mangabey.odb)
#   NET_PINS_NETS  net names, separated by spaces
# It fails on a net that the database does not hold.
set db [expr {[info exists ::env(NET_PINS_DB)] ? $::env(NET_PINS_DB) : "build/flow/eco3/mangabey.odb"}]
if {![info exists ::env(NET_PINS_NETS)] || [llength $::env(NET_PINS_NETS)] == 0} {
  utl::error FLW 910 "no nets named (NET_PINS_NETS)"
}
read_db $db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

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
