source flow/settings.tcl

foreach {name value} {
  test_hold_sdc constraints/mangabey_shift.sdc
  test_hold_margin 0.05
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
