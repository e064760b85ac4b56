# Placed timing with the forwarded clock's own path counted (the placement target of the specification: worst
# setup slack at the slow corner not below 5% of the period: -0.38 ns at the 130 MHz grade's 7.69 ns, which the flow
# aims at, and -0.43 ns at 8.51 ns).
#
# The placement stage (flow/place.tcl) judges every clock as ideal. The record outputs are timed against
# evt_out_clk at its pad, which the falling-edge divider, its buffer and the output pad drive from clk: with ideal
# clocks that path counts nothing, and the record outputs read -0.721 ns in place-7. Here, on the placed database
# with the placement stage's parasitics (the kit's wire figures, slow corner), the core clock stays ideal and the
# two generated clocks of the forwarded path are propagated, so that the divider, its buffer, the placed wire and
# the pad count on the capture side as they do once the tree is built. The launch side keeps the ideal core clock,
# as every other path at placement does. The report gives both readings. The check fails when a reading is missing
# or when the design's worst setup slack with the forwarded clock counted is below PLACE_SETUP_TARGET (default
# 5% of the core clock's period in FUNC_SDC).
source flow/settings.tcl
set db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "build/flow/place/mangabey.odb"}]
set target [expr {[info exists ::env(PLACE_SETUP_TARGET)] ? $::env(PLACE_SETUP_TARGET) : ""}]
set report [expr {[info exists ::env(PLACE_RECORD_REPORT)] ? $::env(PLACE_RECORD_REPORT) : \
  "build/flow/place/record_timing.rpt"}]

foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_db $db
read_sdc $::env(FUNC_SDC)
# Without PLACE_SETUP_TARGET the target is 5% of the core clock's period in the SDC read (-0.38 ns at 7.69 ns).
if {$target eq ""} {
  set core_clock [get_clocks -quiet clk]
  if {[llength $core_clock] != 1} {
    utl::error FLW 133 "no core clock clk in $::env(FUNC_SDC)"
  }
  set target [expr {-0.05 * [get_property $core_clock period]}]
}
source $kit_platform/setRC.tcl
estimate_parasitics -placement

proc worst_setup {to} {
  set command "report_checks -path_delay max -format end"
  if {$to ne ""} {
    append command " -to \[get_ports {$to}\]"
  }
  with_output_to_variable text $command
  set worst ""
  foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 130 "no setup path [expr {$to eq "" ? "in the design" : "to $to"}]"
  }
  return $worst
}

set record {evt_out_data[*] evt_out_frame}
set ideal_record [worst_setup $record]
set ideal_design [sta::worst_slack -max]

set forwarded [get_clocks {evt_out_clk_divided evt_out_clk}]
if {[llength $forwarded] != 2} {
  utl::error FLW 131 "forwarded clocks evt_out_clk_divided and evt_out_clk not found"
}
set_propagated_clock $forwarded
set forwarded_record [worst_setup $record]
set forwarded_design [sta::worst_slack -max]

set out [open $report w]
puts $out [format "ideal clocks: record outputs %.3f ns, design %.3f ns" $ideal_record $ideal_design]
puts $out [format "forwarded clock propagated: record outputs %.3f ns, design %.3f ns" $forwarded_record $forwarded_design]
close $out
report_checks -to [get_ports $record] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3 \
  >> $report
report_checks -to [get_ports $record] -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3 \
  >> $report
puts [format "placed setup, ideal clocks: record outputs %.3f ns, design %.3f ns" $ideal_record $ideal_design]
puts [format "placed setup, forwarded clock propagated: record outputs %.3f ns, design %.3f ns" \
  $forwarded_record $forwarded_design]
if {$forwarded_design < $target} {
  utl::error FLW 132 [format "placed setup slack %.3f ns, with the forwarded clock counted, is below the target of %.3f ns" \
    $forwarded_design $target]
}
puts [format "PASS placed setup slack %.3f ns, with the forwarded clock counted, against the target of %.3f ns" \
  $forwarded_design $target]
