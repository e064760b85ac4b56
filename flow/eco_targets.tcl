# Extracted electrical violators get a buffer at their driver, ahead of the repairs of a round (flow/eco.tcl).
#
# repair_design estimates each net again from its placement before it judges it, so a net that the global router
# took far round the SRAM rows keeps the slew or capacitance of its extracted route, which the repair never sees:
# in eco-5 (signoff-5) the two-pin net of u_interpolator/_25421_ (an xnor2_1, 1,062 um routed for pins 414 um
# apart) and the table_addr[4] register output. Here each core cell that drives a net with a slew or capacitance
# violation in the extracted parasitics read at the time gets a buffer beside it, which then drives the whole net.
# Pad and macro pins are left to the sign-off command's macro pin entries, as before.
proc eco_buffer_extracted_violators {buffer_cell report} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  report_check_types -max_slew -max_capacitance -violators > $report
  set source [open $report]
  set lines [split [read $source] \n]
  close $source
  set drivers [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      # a port, which has no driver cell here
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      utl::error FLW 611 "violating pin $name has no net"
    }
    set db_net [sta::sta_to_db_net $net]
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      puts "eco: $name left alone, its net [$db_net getName] has no core cell driver"
      continue
    }
    dict set drivers [$db_net getName] $driver
  }
  set count 0
  dict for {net_name driver} $drivers {
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    insert_buffer -net [get_nets $net_name] -buffer_cell $buffer_cell -location [list $x $y] \
      -buffer_name eco_drive -net_name eco_driven
    puts "eco: $buffer_cell at ($x, $y) after $driver_name, on net $net_name"
    incr count
  }
  puts "eco: [dict size $drivers] extracted violators' nets buffered"
  return $count
}
