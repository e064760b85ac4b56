# Global route of a tree database as the routing stage does it (same layers and adjustments, no repair), then the
# routing-congestion map and the global-route detours, to judge a floorplan, grid or placement change before
# detailed routing.
# Usage: GRT_DB=build/flow/cts/mangabey.odb GRT_OUT=folder [GRT_THREADS=4] openroad -no_init -exit scripts/grt_probe.tcl
source flow/settings.tcl
set db_file $::env(GRT_DB)
set out $::env(GRT_OUT)
set threads [expr {[info exists ::env(GRT_THREADS)] ? $::env(GRT_THREADS) : 4}]
file mkdir $out
foreach {name value} {
  route_layer_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.15 Metal5 0.15}
} {
  if {![info exists $name]} {
    set $name $value
  }
}
read_db $db_file
define_corners slow fast
foreach lib $kit_libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $kit_libs_fast {
  read_liberty -corner fast $lib
}
read_estimate_rc -corner slow
set ::clock_tree_built 1
source [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mangabey_func.sdc"}]
set_propagated_clock [all_clocks]
set_thread_count $threads
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# region adjustments, GRT_REGION_ADJUSTMENTS: layer adjustment x1 y1 x2 y2 (core coordinates, um), repeated
if {[info exists ::env(GRT_REGION_ADJUSTMENTS)]} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {layer adjustment x1 y1 x2 y2} $::env(GRT_REGION_ADJUSTMENTS) {
    set box [list [expr {[$core xMin] / double($dbu) + $x1}] [expr {[$core yMin] / double($dbu) + $y1}] \
      [expr {[$core xMin] / double($dbu) + $x2}] [expr {[$core yMin] / double($dbu) + $y2}]]
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    puts "region adjustment $layer $adjustment over $box um"
  }
}
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
set_false_path -to [get_ports {evt_out_data[*] evt_out_frame}]
report_worst_slack -max
report_checks -path_delay max -scenes slow -group_path_count 3 -format end > $out/setup.rpt

# global-route detours
report_wire_length -net [get_nets *] -global_route -file $out/wirelength.csv
source [file join [file dirname [info script]] grt_detours.tcl]
write_db $out/global.odb
