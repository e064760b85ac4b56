# Every setup endpoint below a slack bound, with its worst path's start point, clocks and slack, in a
# session set up as the sign-off run times it: one corner, the run's layout and SPEF, and a chosen SDC.
# Environment: GRADE_RUN (a sign-off run folder), GRADE_CORNER, GRADE_SDC, GRADE_OUT, GRADE_SLACK_MAX (ns).
source flow/settings.tcl

set run $::env(GRADE_RUN)
set corner $::env(GRADE_CORNER)
set sdc $::env(GRADE_SDC)
set output $::env(GRADE_OUT)
set slack_max [expr {[info exists ::env(GRADE_SLACK_MAX)] ? $::env(GRADE_SLACK_MAX) : 0.0}]

switch -glob -- $corner {
  slow_* { set libs $kit_libs_slow }
  fast_* { set libs $kit_libs_fast }
  default { utl::error FLW 711 "unsupported corner $corner" }
}
set odb $run/layout/final.odb
set spef $run/parasitics/$corner.spef
foreach file [concat $libs [list $odb $spef $sdc]] {
  if {![file readable $file]} {
    utl::error FLW 712 "missing input $file"
  }
}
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
if {![regexp -line {^\*DIVIDER\s+(\S)} [exec head -c 4096 $spef] line divider]} {
  utl::error FLW 713 "no DIVIDER line in $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$slack_max * 1e-9}] -sort_by_slack]
set out [open $output.partial w]
puts $out [join {slack_ns start end start_clock end_clock kind} \t]
foreach end $ends {
  set start [get_property $end startpoint]
  set sclk [get_property $end startpoint_clock]
  set eclk [get_property $end endpoint_clock]
  set sname [expr {$sclk eq "" ? "-" : [get_name $sclk]}]
  set ename [expr {$eclk eq "" ? "-" : [get_name $eclk]}]
  set kind [expr {[$end is_check] ? "check" : ([$end is_output_delay] ? "output" : ([$end is_gated_clock] ? "gated_clock" : "other"))}]
  puts $out [join [list [format %.4f [expr {[$end slack] * 1e9}]] [sta::get_full_name $start] \
    [sta::get_full_name [$end pin]] $sname $ename $kind] \t]
}
puts $out "end\t[llength $ends]"
close $out
file rename -force $output.partial $output
puts "GRADE_ENDPOINTS [llength $ends] worst [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
