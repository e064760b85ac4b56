source flow/settings.tcl

# A register that the tree builder hung on a branch net, among the leaf buffers' inputs, sees the branch's long wire
# and one buffer less than its neighbours: in signoff-7 the clock pin of u_interpolator/held_4[31] read 199 ps of
# slew against the 150 ps bar at the typical corner. Each such register moves to the output of the nearest leaf
# buffer on its net, and only the nets that change are routed again.
foreach {name value} [subst {
  eco_clock_odb build/flow/eco/mangabey.odb
  eco_clock_out build/flow/eco_clock
  eco_clock_threads 12
  route_layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}
  extract_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  extract_capacitance_scale {slow 1.12 fast 0.88}
}] {
  if {![info exists $name]} {
    set $name $value
  }
}
set out $eco_clock_out
file mkdir $out

read_db $eco_clock_odb
define_corners slow fast
foreach lib $kit_libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $kit_libs_fast {
  read_liberty -corner fast $lib
}
source $kit_platform/setRC.tcl
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_thread_count $eco_clock_threads

set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental

# registers on branch nets
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set touched [dict create]
set moved 0
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] == 0 || [llength $registers] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [centre [$iterm getInst]] x y
    set best ""
    set best_distance 0
    foreach buffer $buffers {
      lassign [centre $buffer] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm X] getNet]
    if {$leaf eq "NULL"} {
      utl::error FLW 701 "leaf buffer [$best getName] drives no net"
    }
    $iterm disconnect
    $iterm connect $leaf
    dict set touched [$net getName] $net
    dict set touched [$leaf getName] $leaf
    puts [format "eco_clock: %s moved from %s to %s (%.0f um away)" [[$iterm getInst] getName] [$net getName] \
      [$leaf getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr moved
  }
}
if {$moved == 0} {
  utl::error FLW 702 "no register on a branch net of the clock tree"
}

# Nets with a truncated end at an off-grid pin are routed again too, as in flow/eco.tcl (DRT-1010).
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      dict set touched [$net getName] $net
      break
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_clock: $moved registers moved, [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $out/drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 703 "design has unrouted nets after the clock ECO"
}
set markers 0
set report [open $out/drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $report
if {$markers > 0} {
  utl::error FLW 704 "$markers router markers after the clock ECO, see $out/drc.rpt"
}
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 705 "$antennas antenna violations after the clock ECO"
}
global_connect
write_db $out/mangabey.odb
write_def $out/mangabey.def

# timing after the change
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extract_rules
write_spef $out/nominal.spef
set source [open $out/nominal.spef]
set text [read $source]
close $source
dict for {corner scale} $extract_capacitance_scale {
  set target [open $out/$corner.spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $target
  read_spef -corner $corner $out/$corner.spef
}
set_false_path -to [get_ports {evt_out_data[*] evt_out_frame}]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $out/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $out/hold_fast.rpt
report_worst_slack -max
report_worst_slack -min
