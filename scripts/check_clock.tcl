source flow/settings.tcl

if {![info exists kit_libs_typ]} {
  set kit_libs_typ [list \
    $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_sram_dir/lib/${kit_sram}_typ_1p20V_25C.lib \
    views/temp_sensor_typ_1p20V_25C.lib]
}

set insertion_limit 3.5
set skew_limit 0.6
set corners {slow typ fast}
set work [expr {[info exists ::env(CLOCK_WORK)] ? $::env(CLOCK_WORK) : "build/checks/clock"}]
file mkdir $work

if {[info exists ::env(ROUTED_DB)]} {
  set database $::env(ROUTED_DB)
} elseif {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
} else {
  set database build/flow/cts/mangabey.odb
}
if {[info exists ::env(FUNC_SDC)]} {
  set sdc $::env(FUNC_SDC)
} else {
  set sdc constraints/mangabey_func.sdc
}

# Without CLOCK_CORNER this session only starts one session per corner and judges their results.
if {![info exists ::env(CLOCK_CORNER)]} {
  set start [clock seconds]
  set failed 0
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set log $work/$corner.log
    set status [catch {exec openroad -no_init -exit -threads 4 [info script] > $log 2>@1}]
    set result [exec sh -c "grep -E '^corner $corner:' $log || true"]
    if {$result eq ""} {
      set result "corner $corner: no figures, see $log"
      set status 1
    }
    puts $result
    if {$status} {
      incr failed
    }
  }
  set seconds [expr {[clock seconds] - $start}]
  if {$failed} {
    puts "FAIL clock: $failed of [llength $corners] corners over the insertion ($insertion_limit ns) or skew ($skew_limit ns) limit or not measured ($seconds s)"
    exit 1
  }
  puts "PASS clock: insertion and skew within $insertion_limit and $skew_limit ns at every corner ($seconds s)"
  exit 0
}

set corner $::env(CLOCK_CORNER)
foreach file [concat [list $database $sdc] [set kit_libs_$corner]] {
  if {![file exists $file]} {
    puts "corner $corner: $file is missing"
    exit 1
  }
}

read_db $database
foreach lib [set kit_libs_$corner] {
  read_liberty $lib
}
source $kit_platform/setRC.tcl
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(ROUTED_DB)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# sinks of the core clock
set core_clock [get_clocks clk]
set half_period [expr {[get_property $core_clock period] / 2.0}]
set sinks {}
set unclocked {}
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {
  set name [get_full_name $pin]
  if {[dict exists $sinks $name]} {
    continue
  }
  set clocks [get_full_name [get_property $pin clocks]]
  if {$clocks eq ""} {
    lappend unclocked $name
  } elseif {[lsearch -exact $clocks clk] >= 0} {
    dict set sinks $name $pin
  }
}
set macro_pins [llength [lsearch -all -glob [dict keys $sinks] */A_CLK]]
set macros [llength [get_cells -hierarchical -filter "ref_name == $kit_sram"]]
if {[llength $unclocked] || $macro_pins != $macros} {
  puts "corner $corner: [llength $unclocked] register clock pins without a clock (for example [lindex $unclocked 0]),\
    $macro_pins of $macros SRAM clock pins on clk"
  exit 1
}

# Every sink takes data on the rising edge at its pin. Where the fall arrives first, the pin sees clk
# inverted (the evt_out_clk divider), so its rising edge comes from the falling edge of clk.
set lowest {}
set highest {}
set inverted 0
set unreached {}
set rising {}
dict for {name pin} $sinks {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise > 1e6 || $fall > 1e6} {
    lappend unreached $name
    continue
  }
  set latency $rise
  if {$fall < $rise} {
    set latency [expr {$rise - $half_period}]
    incr inverted
  } else {
    lappend rising $latency
  }
  if {$lowest eq "" || $latency < [lindex $lowest 0]} {
    set lowest [list $latency $name]
  }
  if {$highest eq "" || $latency > [lindex $highest 0]} {
    set highest [list $latency $name]
  }
  lappend latencies [list $latency $name]
}

if {[llength $unreached] || $highest eq ""} {
  puts "corner $corner: [llength $unreached] of [dict size $sinks] sinks have no clock arrival, for example [lindex $unreached 0]"
  exit 1
}

set insertion [lindex $highest 0]
set skew [expr {$insertion - [lindex $lowest 0]}]
set report [open $work/$corner.rpt w]
puts $report "sinks [dict size $sinks] ($macro_pins SRAM clock pins, $inverted on the falling edge of clk)"
foreach entry [lsort -real -decreasing -index 0 $latencies] {
  puts $report [format "%.3f %s" {*}$entry]
}
close $report

set rising [lsort -real $rising]
set rising_note [format "rising-edge sinks alone %.3f ns and %.3f ns" [lindex $rising end] [expr {[lindex $rising end] - [lindex $rising 0]}]]

set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "met" : "missed"}]
puts [format "corner %s: %s, insertion %.3f ns at %s, skew %.3f ns down to %.3f at %s, %d sinks (%d SRAM), %s" \
  $corner $verdict $insertion [lindex $highest 1] $skew [lindex $lowest 0] [lindex $lowest 1] [dict size $sinks] $macro_pins \
  $rising_note]
if {$verdict ne "met"} {
  exit 1
}
