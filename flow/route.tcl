source flow/settings.tcl

foreach {name value} {
  route_threads 12
  route_layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}
  route_diode sg13g2_antennanp
  route_antenna_margin 30
  route_antenna_rounds 3
  route_setup_margin 0.15
  route_slew_margin 20
  route_cap_margin 25
  route_hold_margin 0.1
} {
  if {![info exists $name]} {
    set $name $value
  }
}

set out build/flow/route
file mkdir $out

# design
read_db build/flow/cts/mangabey.odb
define_corners slow fast
foreach lib $kit_libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $kit_libs_fast {
  read_liberty -corner fast $lib
}
read_estimate_rc -corner slow
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
# Adjustments of 0.65 and 0.5 on Metal2 and Metal3 still had overflow after 56 extra iterations (40 minutes)
# at this placement density. These lower ones route without overflow in four minutes.
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# sensor antenna diodes
# The sensor view carries no antenna data, so neither check_antennas nor the router sees the gates behind its inputs.
# A diode goes on each input net just outside the keep-out, and beside each gate that a sensor output drives.
set diode [[ord::get_db] findMaster $route_diode]
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
  utl::error FLW 301 "sensor instance u_sensor not found"
}
set sensor_box [$sensor getBBox]
set keepout [expr {int(($floorplan_sensor_keepout + 2.0) * $dbu)}]
set diodes 0
foreach iterm [$sensor getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    set places [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$sensor_box yMax] + $keepout}]]]
  } else {
    set places {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $sensor} {
        set box [[$load getInst] getBBox]
        lappend places [list [$box xMax] [$box yMin]]
      }
    }
  }
  foreach place $places {
    set inst [odb::dbInst_create $block $diode antenna_sensor_$diodes]
    [$inst findITerm A] connect $net
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    incr diodes
  }
}
puts "sensor antenna diodes: $diodes"

# test mode nets
# Case analysis holds test_mode and scan_en low in the func constraints, and the repair skips held nets: in
# signoff-2 the test_mode pad output drove its muxes at a 2.10 ns slew. Both are freed for a repair on the
# placement estimate here. Freed at global route, the repair rerouted after every repeater and had not
# finished one net after 27 minutes.
estimate_parasitics -placement
set held [get_ports {test_mode scan_en}]
unset_case_analysis $held
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 $held
global_connect
detailed_placement
check_placement -verbose

# global route
# global_route stops with an error while any overflow is left, so detailed routing never starts on a congested design.
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# repair at global route
# Without electrical repair here, 118 slew and 51 capacitance misses were left on nets that routing made longer.
# Both corners share this session, so the forwarded clock's latency mixes them at the record outputs: in route-3
# their setup read -3.43 ns here and the setup repair spent itself on them, while one corner at a time they meet
# by over 4 ns. Both checks at those ports are left to flow/record_timing.tcl, which the recipe runs after this.
set_false_path -to [get_ports {evt_out_data[*] evt_out_frame}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_before.rpt

global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
if {[sta::worst_slack -max] < $route_setup_margin || [sta::worst_slack -min] < $route_hold_margin} {
  repair_setup_without_chains -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin
}
# The setup repair lengthens nets after the first electrical repair (four SRAM write-data nets in route-3).
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_after.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $out/mangabey_global.odb

repair_antennas $route_diode -iterations 5 -ratio_margin $route_antenna_margin
check_placement -verbose

# detailed route
set route_args [list -output_drc $out/drc.rpt -output_maze $out/maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

for {set round 1} {$round <= $route_antenna_rounds} {incr round} {
  set violations [check_antennas]
  if {$violations == 0} {
    break
  }
  puts "antenna round $round: $violations nets"
  repair_antennas $route_diode -iterations 5 -ratio_margin $route_antenna_margin
  check_placement
  detailed_route {*}$route_args
}

global_connect
write_db $out/mangabey.odb

# results
# check_antennas is called without options: in this session its -report_file flag was refused after routing.
set antennas [check_antennas]
set markers 0
set report [open $out/drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "router markers: $markers"
puts "antenna violations: $antennas"
if {![design_is_routed]} {
  utl::error FLW 302 "design has unrouted nets"
}
report_design_area
