source flow/settings.tcl

foreach {name value} [subst {
  views_odb build/flow/final/mangabey.odb
  extract_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  extract_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
}] {
  if {![info exists $name]} {
    set $name $value
  }
}
if {[info exists ::env(VIEWS_ODB)]} {
  set views_odb $::env(VIEWS_ODB)
}
if {![info exists kit_libs_typ]} {
  set kit_libs_typ [list \
    $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_sram_dir/lib/${kit_sram}_typ_1p20V_25C.lib \
    views/temp_sensor_typ_1p20V_25C.lib]
}

set out [expr {[info exists ::env(VIEWS_OUT)] ? $::env(VIEWS_OUT) : "build/views"}]
file mkdir $out

# Each corner is written in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output delays.
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
if {$corner ne "" && ![dict exists $extract_capacitance_scale $corner]} {
  utl::error FLW 501 "unknown corner $corner"
}

read_db $views_odb
if {$corner ne ""} {
  foreach lib [set kit_libs_$corner] {
    read_liberty $lib
  }
} else {
  foreach lib $kit_libs_slow {
    read_liberty $lib
  }
}
# The views of each speed grade take its own func SDC (VIEWS_SDC), on the same database.
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : $::env(FUNC_SDC)}]
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

if {$corner eq ""} {
  # abstract, netlist and constraints
  write_abstract_lef -bloat_occupied_layers $out/mangabey.lef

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

  # The physical-only cells connect to supplies alone, so the netlist that keeps them carries the supply pins too.
  write_verilog -include_pwr_gnd $out/mangabey_physical.v

  # Every mode goes out as written in constraints/. The timer's own copy of func names the routed netlist's
  # objects and keeps the clocks propagated.
  file copy -force $sdc $out/[file tail $sdc]
  foreach mode {shift capture} {
    file copy -force constraints/mangabey_$mode.sdc $out/mangabey_$mode.sdc
  }
  write_sdc -no_timestamp $out/mangabey_func_routed.sdc
} else {
  # parasitics and timing model of one corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extract_rules
  set spef $out/mangabey_$corner.spef
  write_spef $spef.nominal
  set source [open $spef.nominal]
  set text [read $source]
  close $source
  set target [open $spef w]
  puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $extract_capacitance_scale $corner] PF"]
  close $target
  file delete $spef.nominal
  read_spef $spef

  # the model starts at the ports, so the source latency of the clocks is left out
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name mangabey_$corner -cell_name mangabey $out/mangabey_$corner.lib
  report_worst_slack -max
  report_worst_slack -min
}
