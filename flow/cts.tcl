source flow/settings.tcl

foreach {name value} {
  cts_trunk_cell sg13g2_buf_16
  cts_trunk_step 400.0
  cts_sram_cell sg13g2_buf_8
  cts_test_mux_cell sg13g2_mux2_2
  cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  cts_root_buffer sg13g2_buf_16
  cts_cluster_size 8
  cts_max_fanout 8
  cts_cluster_diameter 150
  cts_buffer_distance 200
  cts_balance_tolerance 0.08
  cts_setup_margin 0.1
  cts_hold_margin 0.05
  cts_sram_advance 0.0
} {
  if {![info exists $name]} {
    set $name $value
  }
}

set out build/flow/cts
file mkdir $out

# design
read_db build/flow/place/mangabey.odb
define_corners slow fast
foreach lib $kit_libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $kit_libs_fast {
  read_liberty -corner fast $lib
}
read_estimate_rc -corner slow
# The platform's clock wire resistance is about four times that of the upper layers that the long clock
# routes take. With it the trunk and arms looked slow, and the balance put the hub 0.35 ns late once extracted.
set_wire_rc -clock -layers {Metal4 Metal5}
set ::clock_tree_built 0
source $::env(FUNC_SDC)
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_clock_buffer {name master x y driver_net} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x - [$cell getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers go at equal spacing along the path, the last one on its end point.
proc add_clock_path {prefix last_name master points step driver_net} {
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $driver_net
  for {set k 1} {$k <= $count} {incr k} {
    set remaining [expr {$length * $k / $count}]
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $leg || $leg == 0} {
        set fraction [expr {$leg == 0 ? 0.0 : $remaining / $leg}]
        break
      }
      set remaining [expr {$remaining - $leg}]
    }
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set name [expr {$k == $count ? $last_name : "${prefix}_$k"}]
    set net [add_clock_buffer $name $master $x $y $net]
  }
  return $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_tap {x y} {
  set best ""
  foreach {name tap_x tap_y} $::taps {
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# The port net also reaches the bond pad, so the pad cell is the one with a core pin.
proc pad_core_pin {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm p2c]
    if {$core_pin ne "NULL"} {
      return $core_pin
    }
  }
  utl::error FLW 200 "no input pad found on port $port"
}

# clock pad and core box
set pad_pin [pad_core_pin clk]
set clk_pad [$pad_pin getInst]
set clk_root [$pad_pin getNet]
lassign [pin_center $pad_pin] pad_x pad_y
set core [$block getCoreArea]
set core_xmin [$core xMin]
set core_xmax [$core xMax]
set core_center_x [expr {($core_xmin + $core_xmax) / 2}]
puts "clock pad [$clk_pad getName] core pin at [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}], root net [$clk_root getName]"

# macro rows give the bands and the center column
set macros {}
set rows [dict create]
set west_edge $core_xmin
set east_edge $core_xmax
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $kit_sram} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  dict set rows [$box yMin] [$box yMax]
  if {[$box xMin] < $core_center_x} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set row_bottoms [lsort -integer -decreasing [dict keys $rows]]
if {[llength $row_bottoms] != 4 || [llength $macros] != 8} {
  utl::error FLW 201 "expected eight SRAMs in four rows, found [llength $macros] in [llength $row_bottoms]"
}
set row_tops {}
foreach bottom $row_bottoms {
  lappend row_tops [dict get $rows $bottom]
}

set column_x [expr {($west_edge + $east_edge) / 2}]
set north_y [expr {([lindex $row_bottoms 0] + [lindex $row_tops 1]) / 2}]
set center_y [expr {([lindex $row_bottoms 1] + [lindex $row_tops 2]) / 2}]
set south_y [expr {([lindex $row_bottoms 2] + [lindex $row_tops 3]) / 2}]
set west_x [expr {($core_xmin + $column_x) / 2}]
set east_x [expr {($column_x + $core_xmax) / 2}]
set step [expr {$cts_trunk_step * $dbu}]
set band_entry_x [expr {$core_xmin + 10 * $dbu}]

# trunk from the pad into the north band, along it to the column and down to the center
# The first buffer sits at the west end of the north band because the pad wire passes over bank 0 h0.
set trunk_entry [add_clock_buffer clk_trunk_0 $cts_trunk_cell $band_entry_x $north_y $clk_root]
set center_net [add_clock_path clk_trunk clk_trunk_center $cts_trunk_cell \
  [list $band_entry_x $north_y $column_x $north_y $column_x $center_y] $step $trunk_entry]

# h-tree to the band quarters
set taps {}
foreach {arm arm_y} [list north $north_y south $south_y] {
  set arm_net [add_clock_path clk_htree_$arm clk_htree_${arm}_node $cts_trunk_cell \
    [list $column_x $center_y $column_x $arm_y] $step $center_net]
  foreach {side side_x} [list west $west_x east $east_x] {
    add_clock_path clk_htree_${arm}_$side clk_tap_${arm}_$side $cts_trunk_cell \
      [list $column_x $arm_y $side_x $arm_y] $step $arm_net
    lappend taps clk_tap_${arm}_$side $side_x $arm_y
  }
}

# hub tap at the center
add_clock_buffer clk_tap_hub $cts_trunk_cell $column_x [expr {$center_y - 10 * $dbu}] $center_net
lappend taps clk_tap_hub $column_x $center_y

# Clock gates hang one level above the taps, on the net that feeds the tap buffer. That skips the tap
# buffer and the first levels of the tap tree, which make up for the gate and the tree behind it.
proc tap_feed {tap} {
  return [[[[ord::get_db_block] findInst $tap] findITerm A] getNet]
}

proc tap_net {tap} {
  return [[[[ord::get_db_block] findInst $tap] findITerm X] getNet]
}

# each SRAM clock pin shares one leaf buffer with the clock gates of its own wrapper
set first_buffer [[$block findInst clk_trunk_0] findITerm A]
set sram_leaves {}
set gate_roots {}
set other_gates {}
foreach macro $macros {
  set clock_pin [$macro findITerm A_CLK]
  if {[$clock_pin getNet] ne $clk_root} {
    utl::error FLW 202 "[$macro getName]/A_CLK is not on [$clk_root getName]"
  }
  set macro_name [$macro getName]
  set prefix [string range $macro_name 0 end-[string length u_macro]]
  set gate_pins {}
  foreach iterm [$clk_root getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
        && [string equal -length [string length $prefix] $prefix [$inst getName]]} {
      lappend gate_pins $iterm
    }
  }
  if {[llength $gate_pins] == 0} {
    utl::error FLW 203 "no clock gate of $prefix found on [$clk_root getName]"
  }
  set box [$macro getBBox]
  lassign [pin_center $clock_pin] pin_x pin_y
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set leaf_y [expr {[$box yMin] - 12 * $dbu}]
  } else {
    set leaf_y [expr {[$box yMax] + 8 * $dbu}]
  }
  set tap [nearest_tap $pin_x $leaf_y]
  set leaf_name clk_sram_[expr {[llength $sram_leaves] / 3}]
  set leaf_net [add_clock_buffer $leaf_name $cts_sram_cell $pin_x $leaf_y [tap_feed $tap]]
  foreach iterm [concat [list $clock_pin] $gate_pins] {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  lappend sram_leaves $macro $clock_pin $gate_pins
  lappend gate_roots {*}$gate_pins
  puts "$macro_name: leaf $leaf_name above $tap with [llength $gate_pins] clock gates"
}

# test clock muxes on the trunk center
# In test mode the event input and ring trees hang below these muxes. Fed from a tap's leaf through the
# smallest mux they reached their registers 2 ns after the core registers, which broke hold on the scan chain
# hops into them (signoff shift and capture modes), so each mux is upsized and fed from the trunk center.
foreach iterm [$clk_root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_mux2_1"} {
    continue
  }
  set pin_name [[$iterm getMTerm] getName]
  $inst swapMaster [[ord::get_db] findMaster $cts_test_mux_cell]
  set iterm [$inst findITerm $pin_name]
  $iterm disconnect
  $iterm connect $center_net
  puts "[$inst getName]: $cts_test_mux_cell on [$center_net getName]"
}

# falling-edge divider above the arm nodes
# The clk pad's falling edge is 0.84 ns slower than its rising edge at the slow corner, so from a tap the divider
# took its clock 0.9 ns after the rising-edge registers. Its inverter hangs on the feed of the nearest arm node
# instead, and the balance below adds what is missing.
set divider ""
foreach inst [$block getInsts] {
  if {[string match *u_record_out.divider* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set divider $inst
  }
}
if {$divider eq ""} {
  utl::error FLW 207 "evt_out_clk divider register not found"
}
set divider_clock [$divider findITerm CLK]
set divider_inverter [[[$divider_clock getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$divider_inverter getMaster] getName]]
    || [[$divider_inverter findITerm A] getNet] ne $clk_root} {
  utl::error FLW 208 "[$divider getName] is not clocked through an inverter on [$clk_root getName]"
}
lassign [pin_center $divider_clock] divider_x divider_y
set divider_arm [expr {abs($divider_y - $north_y) < abs($divider_y - $south_y) ? "north" : "south"}]
set divider_feed [[[$block findInst clk_htree_${divider_arm}_node] findITerm A] getNet]
if {$divider_feed eq $center_net} {
  set divider_feed [tap_net clk_htree_${divider_arm}_node]
}
[$divider_inverter findITerm A] disconnect
[$divider_inverter findITerm A] connect $divider_feed
puts "[$divider getName]: inverter [$divider_inverter getName] on [$divider_feed getName]"

# remaining sinks to their nearest tap, other clock gates above it
set moved [dict create]
foreach iterm [$clk_root getITerms] {
  if {$iterm eq $pad_pin || $iterm eq $first_buffer || ![$iterm isInputSignal]} {
    continue
  }
  lassign [pin_center $iterm] x y
  set tap [nearest_tap $x $y]
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    $iterm connect [tap_feed $tap]
    lappend gate_roots $iterm
    lappend other_gates $iterm
    dict incr moved "$tap (gates above)"
  } else {
    $iterm connect [tap_net $tap]
    dict incr moved $tap
  }
}
dict for {tap count} $moved {
  puts "$tap: $count sinks"
}

global_connect
detailed_placement
check_placement

# clock sinks: register clock pins and the SRAM clock pins
set sink_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [[sta::sta_to_db_pin $pin] getName] 1
}
foreach {macro clock_pin gate_pins} $sram_leaves {
  dict set sink_pins [$clock_pin getName] 1
}

# every net below a tree root that drives clock pins, through gates, muxes and buffers
proc clock_nets_below {net} {
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal] || [dict exists $::sink_pins [$iterm getName]]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] || ![regexp {^sg13g2_(buf|inv|mux2|slgcp|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} {
      puts "clock net [$net getName] ends at [$iterm getName]"
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set below [$output getNet]
    if {![dict exists $::clock_nets [$below getName]]} {
      dict set ::clock_nets [$below getName] 1
      clock_nets_below $below
    }
  }
}

# trees below the taps, below the gates and on the event input and ring clocks
# The tree builder leaves a net behind a clock gate or mux unbuilt unless it is listed, so every such net is listed.
# An SRAM leaf keeps its own buffer, because the tree builder would split the macro from its gates.
repair_clock_inverters
set clock_nets [dict create]
foreach {tap x y} $taps {
  dict set clock_nets [[tap_net $tap] getName] 1
  clock_nets_below [tap_net $tap]
}
foreach iterm $gate_roots {
  set net [[[$iterm getInst] getFirstOutput] getNet]
  dict set clock_nets [$net getName] 1
  clock_nets_below $net
}
foreach port {evt_in_clk ring_clk} {
  set net [[pad_core_pin $port] getNet]
  dict set clock_nets [$net getName] 1
  clock_nets_below $net
}
set tree_nets [dict keys $clock_nets]
puts "clock trees on [llength $tree_nets] nets"

# The tree builder takes its dummy loads from the last Liberty read, which has no physical cells
# behind it with two corners loaded, so dummy loads are left out.
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -dont_use_dummy_load \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets

# The tree builder can leave a root above the Liberty fanout limit (16 loads below one SRAM's capture gate).
# Loads beyond the limit go to copies of the buffer, placed at their centroid.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output && [$iterm isInputSignal]} {
      lappend loads [list [lindex [pin_center $iterm] 0] $iterm]
    }
  }
  if {[llength $loads] <= $cts_max_fanout} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set input_net [[$inst findITerm A] getNet]
  for {set first $cts_max_fanout} {$first < [llength $loads]} {incr first $cts_max_fanout} {
    set chunk [lrange $loads $first [expr {$first + $cts_max_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $chunk {
      lassign [pin_center [lindex $entry 1]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set copy_net [add_clock_buffer [$inst getName]_split_$first [[$inst getMaster] getName] \
      [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}] $input_net]
    foreach entry $chunk {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr split_buffers
  }
  puts "[$inst getName]: [llength $loads] loads split over [expr {1 + ([llength $loads] - 1) / $cts_max_fanout}] buffers"
}
if {$split_buffers > 0} {
  global_connect
  detailed_placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# The sinks fall into groups: the registers under each tap, those behind each clock gate and each SRAM
# clock pin. A group whose mean arrival at the slow corner is early gets a delay cell ahead of its own
# entry pin, until every group is within the tolerance of the latest one.
proc tree_sinks {net} {
  set found {}
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set name [$iterm getName]
    set inst [$iterm getInst]
    if {[dict exists $::sink_pins $name]} {
      lappend found $name
    } elseif {[[$inst getMaster] getName] ne "sg13g2_mux2_1"} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_sinks [$output getNet]]
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 205 "no timing pin for $name"
    }
    set arrival [get_property $pin arrival_max_rise]
    # a sink clocked through an inverter takes its rising edge from the falling edge of clk
    if {[get_property $pin arrival_max_fall] < $arrival} {
      set arrival [expr {$arrival - $::half_period}]
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

set groups [dict create]
foreach {tap x y} $taps {
  dict set groups $tap [list [[$block findInst $tap] findITerm A] [tree_sinks [tap_net $tap]]]
}
foreach iterm $other_gates {
  set gate [$iterm getInst]
  dict set groups [$gate getName] [list $iterm [tree_sinks [[$gate getFirstOutput] getNet]]]
}
set divider_inverter [[[$divider_clock getNet] getFirstOutput] getInst]
dict set groups divider [list [$divider_inverter findITerm A] [list [$divider_clock getName]]]
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
# An SRAM clock pin is balanced to cts_sram_advance ahead of the latest group (useful skew): its read path
# gains that much, and its address, data and enable inputs, with over 5 ns of setup slack, give it up.
set advance [dict create]
foreach {macro clock_pin gate_pins} $sram_leaves {
  set registers {}
  foreach iterm $gate_pins {
    lappend registers {*}[tree_sinks [[[$iterm getInst] getFirstOutput] getNet]]
  }
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  dict set groups "[$leaf getName] gates" [list [$leaf findITerm A] $registers]
  dict set groups [$macro getName] [list $clock_pin [list [$clock_pin getName]]]
  dict set advance [$macro getName] $cts_sram_advance
}
dict for {name group} $groups {
  if {[llength [lindex $group 1]] == 0} {
    utl::error FLW 206 "no clock sinks found below $name"
  }
}

# delays as seen at the slow corner in the tree, about 1.5 times the Liberty figure at its smallest slew
set delay_cells {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd2_1 0.41 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.14}
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  set means [dict create]
  dict for {name group} $groups {
    dict set means $name [mean_arrival [lindex $group 1]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set changed 0
  dict for {name mean} $means {
    set deficit [expr {$latest - $mean - ([dict exists $advance $name] ? [dict get $advance $name] : 0.0)}]
    puts [format "balance round %d: %-50s mean %.3f ns, short by %.3f ns" $round $name $mean $deficit]
    set cell ""
    foreach {candidate delay} $delay_cells {
      if {$delay <= $deficit && $deficit > $cts_balance_tolerance} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      continue
    }
    set entry [lindex [dict get $groups $name] 0]
    lassign [pin_center $entry] x y
    set delay_net [add_clock_buffer clk_delay_$inserted $cell $x $y [$entry getNet]]
    $entry disconnect
    $entry connect $delay_net
    incr inserted
    set changed 1
  }
  if {!$changed} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "balance: $inserted delay cells"

# An SRAM clock pin may sit behind delay cells, but it must still come from the buffer that drives its gates.
set split 0
foreach {macro clock_pin gate_pins} $sram_leaves {
  set driver [[$clock_pin getNet] getFirstOutput]
  while {[string match clk_delay_* [[$driver getInst] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  foreach iterm $gate_pins {
    if {[[$iterm getNet] getFirstOutput] ne $driver} {
      puts "[$macro getName]: clock gate [[$iterm getInst] getName] is not on the leaf of its SRAM"
      incr split
    }
  }
}
if {$split > 0} {
  utl::error FLW 204 "$split clock gates are not on the leaf of their SRAM"
}

detailed_placement

# timing repair on the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Both corners share this session, so the forwarded clock's latency mixes them at the record outputs and shows
# misses that sign-off, one corner at a time, does not see. flow/record_timing.tcl judges those ports. At the
# 130 MHz target the setup repair read -1.18 ns there, spent its passes on it and strung 51 buffers on a divider
# path that was met before (grade-2), so both checks at those ports are left out here, as on the routed database.
set_false_path -to [get_ports {evt_out_data[*] evt_out_frame}]
repair_setup_without_chains -setup_margin $cts_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $cts_hold_margin -verbose
detailed_placement
# Legalizing the repairs' cells in the dense hub took 0.2 to 0.4 ns back from the interpolator's held_4 paths
# (grade-2): one more setup repair, by sizing and pin swaps alone, and a second legalization.
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -skip_buffering
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
foreach scene {slow fast} {
  report_clock_latency -clocks clk -scenes $scene > $out/latency_$scene.rpt
  report_clock_latency -clocks clk -scenes $scene
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $out/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end > $out/hold_$scene.rpt
}
report_clock_skew > $out/skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

write_db $out/mangabey_tree.odb
