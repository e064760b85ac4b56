source flow/settings.tcl

foreach {name value} {
  test_hold_sdc constraints/mangabey_shift.sdc
  test_hold_margin 0.05
  test_hold_port_margin 0.3
} {
  if {![info exists $name]} {
    set $name $value
  }
}

set out build/flow/cts

# design
read_db $out/mangabey_tree.odb
define_corners slow fast
foreach lib $kit_libs_slow {
  read_liberty -corner slow $lib
}
foreach lib $kit_libs_fast {
  read_liberty -corner fast $lib
}
read_estimate_rc -corner slow
set_wire_rc -clock -layers {Metal4 Metal5}

# The func constraints hold scan_en and test_mode low, so the tree stage repairs no scan hop. Here the shift
# constraints (test_mode high, scan_en free) give hold repair the chain hops and the test-mode clock paths.
read_sdc $test_hold_sdc
# A scan input's pad drives the chain's first scan input directly. On the database of route-3 that hop lost 0.28 ns
# of hold between this estimate and extraction (clock later, pad faster), and missed by 0.08 ns in signoff-2.
# The repair therefore sees the tester's inputs test_hold_port_margin earlier than the shift constraints' 2.0 ns budget.
set tester_ports [get_ports {evt_in_data[*] evt_in_frame ring_in ring_update rst_n scan_en}]
set_input_delay -clock clk -min [expr {2.0 - $test_hold_port_margin}] $tester_ports
set_propagated_clock [all_clocks]
set_dont_use $kit_dont_use
estimate_parasitics -placement

foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end > $out/test_hold_before_$scene.rpt
}
report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $test_hold_margin -verbose

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

foreach scene {slow fast} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end > $out/test_hold_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $out/test_setup_$scene.rpt
}
report_worst_slack -min
report_worst_slack -max
report_tns -min
report_design_area

write_db $out/mangabey.odb
