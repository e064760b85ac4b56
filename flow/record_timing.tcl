source flow/settings.tcl

set corner $::env(RECORD_CORNER)
set out build/flow/cts

# one corner, as sign-off judges the forwarded clock
read_db [expr {[info exists ::env(RECORD_DB)] ? $::env(RECORD_DB) : "$out/mangabey.odb"}]
foreach lib [set kit_libs_$corner] {
  read_liberty $lib
}
if {$corner eq "slow"} {
  read_estimate_rc
} else {
  source $kit_platform/setRC.tcl
}
set_wire_rc -clock -layers {Metal4 Metal5}
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set record_ports [get_ports {evt_out_data[*] evt_out_frame}]
# worst slack of each check at the record outputs
set worst [dict create]
foreach kind {min max} {
  # the command runs inside a procedure, so it names the ports itself
  set command "report_checks -to \[get_ports {evt_out_data\[*\] evt_out_frame}\] -path_delay $kind -format end"
  with_output_to_variable text $command
  foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $text] {
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  if {![dict exists $worst $kind]} {
    utl::error FLW 120 "no $kind path to the record outputs"
  }
}

set report [expr {[info exists ::env(RECORD_REPORT)] ? $::env(RECORD_REPORT) : "$out/record_$corner.rpt"}]
report_checks -to $record_ports -path_delay min -format full_clock_expanded -fields {slew cap} -digits 3 > $report
report_checks -to $record_ports -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3 >> $report
report_checks -from [get_cells -hierarchical *u_record_out.divider*] -path_delay max -digits 3 >> $report

puts [format "record outputs at %s: hold %.3f ns, setup %.3f ns (design hold %.3f, setup %.3f)" $corner \
  [dict get $worst min] [dict get $worst max] [sta::worst_slack -min] [sta::worst_slack -max]]
