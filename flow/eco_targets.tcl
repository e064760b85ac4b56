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

# The round's setup repair with its rebuffer chains removed and the repair run again by sizing, as
# repair_setup_without_chains (flow/settings.tcl) does at global route, but only the chain buffers that this round
# inserted are removed; those that the routed database already held stay. Removing a buffer merges the global routes
# of its two nets, and on the routed database of 139a67e that merge stopped OpenROAD with GRT-0703 ("No segment was
# found in the routing that connects to the pin position") at rebuffer6499, a routed buffer at the end of a chain of
# this round's buffers, while the round's own buffers before it were removed without fault. A chain is, as there,
# four or more one-load rebuffer cells in a row. $before holds the names of the cells present before the round.
proc eco_repair_setup_without_round_chains {before args} {
  repair_timing -setup {*}$args
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match *rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      dict set next $name [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set chains 0
  set removed {}
  set kept {}
  dict for {head -} $next {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] < 4} {
      continue
    }
    incr chains
    foreach name $chain {
      if {[dict exists $before $name]} {
        lappend kept $name
      } else {
        lappend removed $name
      }
    }
  }
  # remove_buffers with no argument would strip every buffer, the clock tree too
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "eco: rebuffer chains: $chains of 4 or more buffers, [llength $removed] of this round's buffers removed,\
    [llength $kept] routed ones left: $kept"
  if {[llength $removed] > 0} {
    repair_timing -setup {*}$args -skip_buffering
  }
}
