source flow/settings.tcl

foreach {name value} [subst {
  finish_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  extract_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  extract_capacitance_scale {slow 1.12 fast 0.88}
}] {
  if {![info exists $name]} {
    set $name $value
  }
}

set out build/flow/final
set scratch build/backend/final
file mkdir $out $scratch

# design
read_db build/flow/route/mangabey.odb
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

set block [ord::get_db_block]

# Plain fill only: the decap cells break M1.b next to routed wires on this kit.
filler_placement $finish_fill_cells
check_placement
global_connect

# final views of the database
write_db $out/mangabey.odb
write_def $out/mangabey.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/mangabey.v

# timing on extracted parasitics
# The pattern rules are nominal. The slow and fast files scale the capacitance by the spread between the kit's
# max and min extraction rules and its nominal ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extract_rules
write_spef $scratch/nominal.spef
set source [open $scratch/nominal.spef]
set text [read $source]
close $source
dict for {corner scale} $extract_capacitance_scale {
  set corner_spef $scratch/$corner.spef
  set target [open $corner_spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $target
  read_spef -corner $corner $corner_spef
}

foreach scene {slow fast} {
  report_clock_latency -clocks clk -scenes $scene > $out/latency_$scene.rpt
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $out/setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end > $out/hold_$scene.rpt
  report_checks -path_delay min_max -scenes $scene -fields {slew capacitance fanout} > $out/paths_$scene.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
