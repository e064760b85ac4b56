source flow/settings.tcl

# A variable set before this script is sourced wins over its default here (flow/eco2.tcl sets the second round's).
# The setup margin is 0.3 ns: in eco-3 a path with at least 0.05 ns in the session ended at -0.23 ns once the round's
# 2,894 nets were routed again and extracted, a loss of 0.28 ns. The slew and capacitance margins follow the routing
# stage's, since two buffers that eco-3 placed ended over the capacitance limit once their wires were extracted.
foreach {name value} [subst {
  eco_odb build/flow/final/mangabey.odb
  eco_spef_dir build/backend/final
  eco_spef_names {slow slow fast fast}
  eco_threads 12
  eco_out build/flow/eco
  eco_scratch build/backend/eco
  eco_setup_margin 0.3
  eco_hold_margin 0.05
  eco_slew_margin 20
  eco_cap_margin 20
  eco_free_test_ports {scan_en test_mode}
  eco_reset_delay_insts u_core.u_ring_reset/*
  eco_reset_delay_cell sg13g2_dlygate4sd3_1
  eco_hold_repair 1
  eco_antenna_rounds 6
  eco_estimate_changed 1
  eco_buffer_violators 1
  eco_buffer_cell sg13g2_buf_4
  eco_remove_moved_diodes 1
  route_layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}
  route_diode sg13g2_antennanp
  route_antenna_margin 30
  finish_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  extract_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  extract_capacitance_scale {slow 1.12 fast 0.88}
}] {
  if {![info exists $name]} {
    set $name $value
  }
}

source flow/eco_targets.tcl

set out $eco_out
set scratch $eco_scratch
file mkdir $out $scratch

# design
read_db $eco_odb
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
set_dont_use $kit_dont_use
set_thread_count $eco_threads

set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics of the finishing stage, or extracted here once the round is written
proc read_corner_parasitics {use_signoff} {
  upvar #0 eco_spef_dir folder eco_spef_names names scratch scratch
  upvar #0 extract_rules rules extract_capacitance_scale scales
  set found $use_signoff
  dict for {corner name} $names {
    if {![file exists $folder/$name.spef]} {
      set found 0
    }
  }
  if {$use_signoff && !$found} {
    utl::error FLW 604 "no parasitics for this database in $folder"
  }
  if {$found} {
    dict for {corner name} $names {
      puts "parasitics for $corner from $folder/$name.spef"
      read_spef -corner $corner $folder/$name.spef
    }
    return
  }
  puts "extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $scratch/nominal.spef
  set source [open $scratch/nominal.spef]
  set text [read $source]
  close $source
  dict for {corner scale} $scales {
    set target [open $scratch/$corner.spef w]
    puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $target
    read_spef -corner $corner $scratch/$corner.spef
  }
}

# The round reads the finishing stage's parasitics of this database. Extracted in this session before routing,
# the router's patches were lost and the first detailed route of eco-3 ended with 562,315 markers.
read_corner_parasitics 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

set antennas_before [check_antennas]

# edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers

# The repairs had no estimate for the nets that they changed in eco-4 (EST-0027, wire load models with no wire),
# so 17 nets that its buffers drive, spanning 0.84 to 1.66 mm of pins, were sized as if their wire were free. The
# fitted placement estimate becomes the source of parasitics once the fillers are out, and the extraction is read
# again over it: unchanged nets keep their extracted parasitics, and each net that a repair changes is estimated
# from its placement. Set before the fillers go, the estimate stopped the first repair with EST-0104.
if {$eco_estimate_changed} {
  read_estimate_rc -corner slow
  estimate_parasitics -placement
  dict for {corner name} $eco_spef_names {
    puts "parasitics for $corner from $eco_spef_dir/$name.spef, over the placement estimate"
    read_spef -corner $corner $eco_spef_dir/$name.spef
  }
}
global_route -start_incremental

# extracted violators first, since the repairs judge each net by its placement (flow/eco_targets.tcl)
if {$eco_buffer_violators} {
  eco_buffer_extracted_violators $eco_buffer_cell $out/electrical_targets.rpt
}

# Removal from rst_n at the ring reset synchronizer missed by 0.09 ns in shift and capture at the slow corner
# (signoff-3), and by 0.12 ns after the round eco-3: rst_n reaches its two flops through one buffer from the pad, while the
# test clock reaches them through the ring_clk tree. A delay cell (0.64 ns at the slow corner on the tree's
# estimate) drives their reset pins alone. Recovery has the tester's 40 ns period in those modes, and the func
# bound on rst_n (8.51 ns) keeps over 7 ns of slack. A later round finds the cell and leaves it.
set reset_delay_done 0
foreach inst [$block getInsts] {
  if {[string match "*eco_reset_delay*" [$inst getName]]} {
    set reset_delay_done 1
  }
}
if {!$reset_delay_done && $eco_reset_delay_cell ne ""} {
  # The synchronizer's reset pins share one net, whatever buffers the earlier repairs put ahead of it.
  set reset_loads {}
  set reset_nets {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {[string match $eco_reset_delay_insts [$inst getName]] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend reset_loads {*}[get_pins "[$inst getName]/RESET_B"]
      lappend reset_nets [[$iterm getNet] getName]
    }
  }
  if {[llength $reset_loads] == 0 || [llength [lsort -unique $reset_nets]] != 1} {
    utl::error FLW 605 "reset pins of $eco_reset_delay_insts: [llength $reset_loads] on nets [lsort -unique $reset_nets]"
  }
  insert_buffer -buffer_cell $eco_reset_delay_cell -load_pins $reset_loads \
    -buffer_name eco_reset_delay -net_name eco_reset_delayed
  puts "eco: $eco_reset_delay_cell ahead of [llength $reset_loads] reset pins"
}
report_checks -path_delay max -from [get_ports rst_n] -scenes slow -format end

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
# Both corners share this session, so the forwarded clock's latency mixes them at the record outputs and shows
# misses that sign-off, one corner at a time, does not see. Both checks there are left to flow/record_timing.tcl.
set_false_path -to [get_ports {evt_out_data[*] evt_out_frame}]
eco_repair_setup_without_round_chains $before -setup_margin $eco_setup_margin -repair_tns 100
# The func constraints hold scan_en and test_mode by case analysis, so the repair above leaves their trees alone,
# and eco-3 left the scan_en tree at 2.94 ns against the 2.51 ns slew limit. Freed, they get an electrical repair of
# their own. The trees were buffered before global routing, so each of their nets is small here; the stall of
# route-4, where repair_design met the whole unbuffered scan_en net under incremental routing, is not expected.
if {[llength $eco_free_test_ports] > 0} {
  set free_ports [get_ports $eco_free_test_ports]
  unset_case_analysis $free_ports
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 $free_ports
}
if {$eco_hold_repair} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Antenna diodes placed along a net's old route stay on it when a repair splits the net, and the new net is then
# routed out to them (eco-6: buffers driving 600 um of wire to diodes alone). Every diode on a net that a new or
# resized cell touches is taken off it here, and the antenna rounds after detailed routing place what the new routes
# need. The loose diodes are deleted only after the last antenna round: deleted here, the first round's
# repair_antennas crashed in dbInst::getBBox (eco-7). The sensor's own diodes stay.
set loose_diodes {}
if {$eco_remove_moved_diodes} {
  set repaired_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set repaired_nets [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name net} $repaired_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $route_diode && ![string match antenna_sensor_* [$inst getName]]} {
        $iterm disconnect
        lappend loose_diodes $inst
        incr removed
      }
    }
  }
  puts "eco: $removed antenna diodes taken off [dict size $repaired_nets] repaired nets"
}

# Unchanged cells are locked around the legalizer, so only new and resized cells move.
set changed {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# A router session started from the database misreads the truncated ends (wire points with an extension) that
# it left at off-grid macro and pad pins, and stops with DRT-1010. Nets with such an end are routed again
# whenever the round routes at all.
if {[dict size $touched] > 0} {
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
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# routing, only where something changed
set route_args [list -output_drc $out/drc.rpt -verbose 1]
if {[dict size $touched] > 0} {
  detailed_route {*}$route_args
  for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    set violations [check_antennas]
    if {$violations == 0} {
      break
    }
    puts "antenna round $round: $violations nets"
    # Jumpers inserted here gave the router non-orthogonal wires (DRT-1010), so only diodes are used. The repair
    # legalizes its diodes itself, so the routed cells are locked around it to keep them under their wires.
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
}
if {![design_is_routed]} {
  utl::error FLW 601 "design has unrouted nets after the ECO"
}
if {[dict size $touched] > 0} {
  set markers 0
  set report [open $out/drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
  }
  close $report
  if {$markers > 0} {
    utl::error FLW 602 "$markers router markers after the ECO, see $out/drc.rpt"
  }
}

set antennas [check_antennas]
foreach inst $loose_diodes {
  odb::dbInst_destroy $inst
}
puts "eco: [llength $loose_diodes] loose antenna diodes deleted"

filler_placement $finish_fill_cells
check_placement
global_connect
write_db $out/mangabey.odb
write_def $out/mangabey.def
puts "antenna violations: $antennas, before the round $antennas_before"
if {$antennas > $antennas_before} {
  utl::error FLW 603 "the ECO added antenna violations"
}

# timing after the round
read_corner_parasitics 0
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $out/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end > $out/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_after.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
