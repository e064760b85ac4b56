source flow/settings.tcl

# A register that the tree builder hung on a branch net, among the leaf buffers' inputs, sees the branch's long wire
# and one buffer less than its neighbours: in signoff-7 the clock pin of u_interpolator/held_4[31] read 199 ps of
# slew against the 150 ps bar at the typical corner. Each such register moves to the output of the nearest leaf
# buffer on its net if that leaf drives fewer clock pins than the Liberty fanout limit; otherwise it gets a leaf
# buffer of its own, of the nearest leaf's cell, placed beside it and driven from the branch net. In eco_clock-1 the
# stage took the nearest leaf without counting its loads, and signoff-8 failed fanout at 9 of 8 on two of them; every
# leaf on the three branches but two was then at 8. Only the nets that change are routed again.
foreach {name value} [subst {
  eco_clock_odb build/flow/eco/mangabey.odb
  eco_clock_out build/flow/eco_clock
  eco_clock_threads 12
  eco_clock_fanout_limit 8
  eco_clock_skew_patterns {}
  eco_clock_skew_cell sg13g2_dlygate4sd1_1
  eco_clock_buffer_violators 1
  eco_clock_spef_dir build/backend/eco
  eco_clock_buffer_cell sg13g2_buf_4
  eco_clock_antenna_rounds 6
  route_diode sg13g2_antennanp
  route_antenna_margin 30
  finish_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# registers on branch nets
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set touched [dict create]
set moves {}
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
    lappend moves [list $iterm $net $best $best_distance $x $y]
  }
}
if {[llength $moves] == 0} {
  puts "eco_clock: no register on a branch net of the clock tree"
}
set moved 0
set buffered 0
foreach move $moves {
  lassign $move iterm net best best_distance x y
  set inst [$iterm getInst]
  set leaf [[$best findITerm X] getNet]
  if {$leaf eq "NULL"} {
    utl::error FLW 701 "leaf buffer [$best getName] drives no net"
  }
  set loads [clock_loads $leaf]
  dict set touched [$net getName] $net
  if {$loads < $eco_clock_fanout_limit} {
    $iterm disconnect
    $iterm connect $leaf
    dict set touched [$leaf getName] $leaf
    puts [format "eco_clock: %s moved from %s to %s (%.0f um away, %d loads before)" [$inst getName] \
      [$net getName] [$leaf getName] [expr {$best_distance / $units}] $loads]
    incr moved
  } else {
    set master [[$best getMaster] getName]
    set name eco_clock_leaf_$buffered
    insert_buffer -buffer_cell $master -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] -buffer_name $name -net_name ${name}_net
    # insert_buffer may add a number to the names that it is given: the new leaf is found as the driver of the
    # register's clock pin.
    set output [$iterm getNet]
    set new "NULL"
    if {$output ne "NULL" && $output ne $net} {
      foreach driver [$output getITerms] {
        if {[$driver isOutputSignal]} {
          set new [$driver getInst]
        }
      }
    }
    if {$new eq "NULL" || [[$new getMaster] getName] ne $master} {
      utl::error FLW 706 "insert_buffer gave [$inst getName] no leaf buffer of its own"
    }
    set name [$new getName]
    $output setSigType CLOCK
    dict set touched [$output getName] $output
    puts [format "eco_clock: %s on %s gets its own leaf %s (%s; the nearest leaf %s, %.0f um away, has %d loads)" \
      [$inst getName] [$net getName] $name $master [$best getName] [expr {$best_distance / $units}] $loads]
    incr buffered
  }
}

# useful skew
# The registers of eco_clock_skew_patterns take their clock through one delay cell of eco_clock_skew_cell for each
# leaf net, placed at the centre of its registers. At 7.69 ns the interpolator's held_4 registers missed by up to
# 0.63 ns after routing, on a 16-bit multiply that starts at operand_4a and operand_4b, while their own outputs kept
# about 0.5 ns (grade-4); the 117.5 MHz grade keeps 0.82 ns more on both.
set delayed 0
set skewed {}
foreach inst [$block getInsts] {
  foreach pattern $eco_clock_skew_patterns {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend skewed $inst
      break
    }
  }
}
if {[llength $eco_clock_skew_patterns] > 0 && [llength $skewed] == 0} {
  utl::error FLW 708 "no register matches $eco_clock_skew_patterns"
}
set by_leaf [dict create]
foreach inst $skewed {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 709 "[$inst getName] has no clock net"
  }
  dict lappend by_leaf [[$clock_pin getNet] getName] $inst
}
dict for {leaf_name insts} $by_leaf {
  set leaf [$block findNet $leaf_name]
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins [get_pins "[$inst getName]/CLK"]
  }
  set name eco_clock_skew_$delayed
  insert_buffer -buffer_cell $eco_clock_skew_cell -load_pins $pins \
    -location [list [expr {$sum_x / [llength $insts] / $units}] [expr {$sum_y / [llength $insts] / $units}]] \
    -buffer_name $name -net_name ${name}_net
  set output [[[lindex $insts 0] findITerm CLK] getNet]
  set new "NULL"
  if {$output ne "NULL" && $output ne $leaf} {
    foreach driver [$output getITerms] {
      if {[$driver isOutputSignal]} {
        set new [$driver getInst]
      }
    }
  }
  if {$new eq "NULL" || [[$new getMaster] getName] ne $eco_clock_skew_cell} {
    utl::error FLW 710 "insert_buffer gave the registers on $leaf_name no delay cell"
  }
  foreach inst $insts {
    if {[[$inst findITerm CLK] getNet] ne $output} {
      utl::error FLW 711 "[$inst getName] is not behind the delay cell [$new getName]"
    }
  }
  $output setSigType CLOCK
  dict set touched $leaf_name $leaf
  dict set touched [$output getName] $output
  puts "eco_clock: [llength $insts] registers on $leaf_name behind the delay cell [$new getName] ($eco_clock_skew_cell)"
  incr delayed
}

# Drivers over their Liberty slew or capacitance limit in the repair round's extracted parasitics get a buffer beside
# them, which then drives the whole net, as at the start of a round (flow/eco_targets.tcl). The round judges the nets
# that it changes by their placement, so a net that it buffered can end over a limit once routed: its fanout
# buffer fanout7588, a buf_1 driving five loads up to 460 um away, read 314.6 fF against 300 fF in the sign-off of
# signoff-13, and 0.31 pF in the round's own report. Only core cells are buffered; pad pins are left to the
# sign-off command's pad entries.
set violators 0
if {$eco_clock_buffer_violators} {
  source flow/eco_targets.tcl
  foreach corner {slow fast} {
    if {![file exists $eco_clock_spef_dir/$corner.spef]} {
      utl::error FLW 712 "no extracted parasitics of the repair round in $eco_clock_spef_dir"
    }
    read_spef -corner $corner $eco_clock_spef_dir/$corner.spef
  }
  set violators [eco_buffer_extracted_violators $eco_clock_buffer_cell $out/electrical_targets.rpt]
  foreach inst [$block getInsts] {
    if {[dict exists $placed_before [$inst getName]] || [[$inst getMaster] getName] ne $eco_clock_buffer_cell} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco_clock: $violators extracted violators' nets buffered"
}

# The new leaf buffers, delay cells and violators' buffers are legalized with every other cell locked, and the
# fillers are placed again after routing.
if {$buffered + $delayed + $violators > 0} {
  remove_fillers
  set kept {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Every leaf that the stage touched stays within the fanout limit.
dict for {name net} $touched {
  set loads [clock_loads $net]
  if {$loads > $eco_clock_fanout_limit} {
    utl::error FLW 707 "$name drives $loads clock pins, over the limit of $eco_clock_fanout_limit"
  }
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
puts "eco_clock: $moved registers moved to a leaf, $buffered given a leaf of their own, $delayed delay cells for useful skew, [dict size $touched] nets to route again"
global_route -end_incremental

# Antenna rounds as in the repair round (flow/eco.tcl): diodes only, with the routed cells locked around the repair.
# The violators' buffers of signoff-13 left one net over the antenna ratio.
set route_args [list -output_drc $out/drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= $eco_clock_antenna_rounds} {incr round} {
  set violations [check_antennas]
  if {$violations == 0} {
    break
  }
  puts "antenna round $round: $violations nets"
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
      $inst setPlacementStatus LOCKED
    }
  }
  repair_antennas $route_diode -iterations 1 -ratio_margin $route_antenna_margin -diode_only
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  detailed_route {*}$route_args
}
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
if {$buffered + $delayed + $violators > 0} {
  filler_placement $finish_fill_cells
  check_placement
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
