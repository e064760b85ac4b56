source flow/settings.tcl

set run $::env(TIMING_RUN)
set corner $::env(TIMING_CORNER)
set output $::env(TIMING_OUT)
set sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "constraints/mangabey_func.sdc"}]

# kit views of the corner
if {![info exists kit_libs_typ]} {
  set kit_libs_typ [list \
    $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_sram_dir/lib/${kit_sram}_typ_1p20V_25C.lib \
    views/temp_sensor_typ_1p20V_25C.lib]
}
switch -glob -- $corner {
  slow_* { set libs $kit_libs_slow }
  typ_* { set libs $kit_libs_typ }
  fast_* { set libs $kit_libs_fast }
  default { utl::error FLW 701 "unknown corner $corner" }
}

set odb $run/layout/final.odb
set spef $run/parasitics/$corner.spef
foreach file [concat $libs [list $odb $spef $sdc]] {
  if {![file readable $file]} {
    utl::error FLW 702 "missing input $file"
  }
}

# session as the sign-off run times it
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The run's SPEF uses | between hierarchy levels, because the flat instance names hold the / of their modules.
if {![regexp -line {^\*DIVIDER\s+(\S)} [exec head -c 4096 $spef] line divider]} {
  utl::error FLW 703 "no DIVIDER line in $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

proc name {object} {
  sta::get_full_name $object
}

proc objects {kind pattern count} {
  set found [get_$kind -quiet $pattern]
  if {[llength $found] != $count} {
    utl::error FLW 704 "$kind $pattern: [llength $found] found, $count expected"
  }
  return $found
}

# The worst path of one side over every path group, and it must touch the objects named.
proc worst {side key objects} {
  set ends [sta::find_timing_paths -path_delay $side $key $objects -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  set best ""
  foreach end $ends {
    if {$best eq "" || [$end slack] < [$best slack]} {
      set best $end
    }
  }
  if {$best eq ""} {
    utl::error FLW 705 "no [expr {$side eq "max" ? "setup" : "hold"}] path $key [lmap object $objects { name $object }]"
  }
  set start [name [get_property $best startpoint]]
  set finish [name [$best pin]]
  set names [lmap object $objects { name $object }]
  if {($key eq "-from" && $start ni $names) || ($key eq "-to" && $finish ni $names)} {
    utl::error FLW 706 "the worst $side path $key $names runs from $start to $finish"
  }
  return [list [format %.6f [expr {[$best slack] * 1e9}]] $start $finish]
}

set groups {
  event_input   -from    ports {evt_in_data[*] evt_in_frame}  9
  event_output  -to      ports {evt_out_data[*] evt_out_frame} 9
  evt_in_busy   -to      ports evt_in_busy                    1
  ring_input    -from    ports {ring_in ring_update}          2
  ring_output   -to      ports ring_out                       1
  alert         -to      ports alert                          1
  sensor_start  -to      pins  u_sensor/start                 1
  sensor_select -to      pins  {u_sensor/sel[*]}              2
  sensor_code   -through pins  {u_sensor/code[*]}             10
  sensor_done   -through pins  u_sensor/done                  1
}

set out [open $output.partial w]
puts $out [join [list corner $corner] \t]
foreach side {max min} {
  puts $out [join [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
}
foreach {group key kind pattern count} $groups {
  set found [objects $kind $pattern $count]
  foreach side {max min} {
    puts $out [join [concat [list path $group $side] [worst $side $key $found]] \t]
  }
}
puts $out end
close $out
file rename -force $output.partial $output
