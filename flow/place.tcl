source flow/settings.tcl
set_thread_count $flow_threads

foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_db build/flow/pdn/mangabey.odb
read_sdc $::env(FUNC_SDC)
source $kit_platform/setRC.tcl

set_dont_use $kit_dont_use
set block [ord::get_db_block]

set dbu [$block getDbUnitsPerMicron]

# forwarded clock buffer
# The RTL's kept buf_1 drove about 1 mm of wire to the evt_out_clk pad with a 1.26 ns slew, which made the pad
# 1.5 ns slower and put the forwarded clock late against the record data (hold at the slow corner).
set forward_buffer ""
foreach inst [$block getInsts] {
  if {[string match *u_record_out*u_evt_out_clk_buf [$inst getName]]} {
    set forward_buffer $inst
  }
}
if {$forward_buffer eq ""} {
  utl::error FLW 110 "forwarded clock buffer u_evt_out_clk_buf not found"
}
$forward_buffer swapMaster [[ord::get_db] findMaster $place_forward_buffer]
puts "[$forward_buffer getName]: $place_forward_buffer"

set timing [expr {$place_timing_driven ? "-timing_driven" : ""}]

# global placement, free of the hub region
global_placement -density $place_density -skip_io {*}$timing

# The legalizer takes a partial blockage as a full one and moved every cell out of the column (55% more wire), so
# the density cap goes before any detailed placement.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# read registers beside their SRAM's data-out pins
# The plan keeps each read register within 30 um of its data-out pin (Mangabey-POS architecture, section Timing
# budget). Left to the global placer, which pulls them towards the hub that reads them, they sat a median of
# 217 um and up to 1.1 mm away in release-1, behind three repair buffers, and the SRAM read paths were the bulk
# of the 130 MHz misses (grade-1). Each register goes one or two rows off its pin, by even and odd bit, on the
# side that faces the logic band; the legalizer then takes it to the nearest free site. Its data leaves with
# over 2 ns of slack towards the hub.
proc place_read_registers {} {
  upvar #0 kit_sram sram kit_row_height row_height floorplan_macro_halo halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  set moved 0.0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram} {
      continue
    }
    set prefix [string range [$macro getName] 0 end-[string length u_macro]]
    set registers [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string equal -length [string length $prefix] $prefix $name]
          && [regexp {^read_data\\\[(\d+)\\\]} [string range $name [string length $prefix] end] -> bit]} {
        dict set registers $bit $inst
      }
    }
    if {[dict size $registers] != 64} {
      utl::error FLW 112 "[$macro getName]: [dict size $registers] read registers found, 64 expected"
    }
    set box [$macro getBBox]
    dict for {bit inst} $registers {
      set pin [$macro findITerm "A_DOUT\[$bit\]"]
      if {$pin eq "NULL"} {
        utl::error FLW 113 "[$macro getName]: no pin A_DOUT\[$bit\]"
      }
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set rows [expr {1 + $bit % 2}]
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set y [expr {[$box yMin] - round(($halo + $rows * $row_height) * $dbu)}]
      } else {
        set y [expr {[$box yMax] + round(($halo + ($rows - 1) * $row_height) * $dbu)}]
      }
      set x [expr {$pin_x - $width / 2}]
      lassign [$inst getLocation] old_x old_y
      set moved [expr {$moved + (abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr placed
    }
  }
  puts [format "read registers: %d placed beside their data-out pins, %.0f um moved in all" $placed $moved]
}
place_read_registers

# pipeline registers beside the driver of their data input
# The interpolator's held_4 registers sat 300 to 600 um from the gate that computes them, next to the
# accumulators that read them: at 7.69 ns their inputs missed by 0.66 ns at global route while their outputs kept
# 1.17 ns of slack (grade-3). Each register of place_driver_patterns goes to its data input's driver; the
# legalizer then takes it to the nearest free site, and the repairs buffer the longer net it drives.
proc place_beside_drivers {patterns} {
  set block [ord::get_db_block]
  set placed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || ![[$inst getMaster] isSequential]} {
      continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      utl::error FLW 114 "$name: no data input net"
    }
    set driver ""
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 115 "$name: no driver on its data input"
    }
    lassign [$driver getLocation] x y
    $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr placed
  }
  if {$placed == 0} {
    utl::error FLW 116 "no register matches $patterns"
  }
  puts "registers beside their data input's driver: $placed"
}
place_beside_drivers $place_driver_patterns

# The hub region is measured, not enforced. The global placer counts every fixed macro against a
# region's area and diverges (GPL-0304), and legalizing with the hub as a group ran 21 minutes and
# left 3,710 cells unplaced.
set region [$block findRegion hub]
proc hub_cell {inst} {
  upvar #0 floorplan_hub_patterns patterns
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc region_share {region} {
  set block [ord::get_db_block]
  set hub 0.0
  set hub_inside 0.0
  set inside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set in 0
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set in 1
        break
      }
    }
    set member [hub_cell $inst]
    if {$member} {
      set hub [expr {$hub + $area}]
    }
    if {$in} {
      set inside [expr {$inside + $area}]
      if {$member} {
        set hub_inside [expr {$hub_inside + $area}]
      }
    }
  }
  set region_area 0.0
  foreach box [$region getBoundaries] {
    set region_area [expr {$region_area + double([$box getDX]) * [$box getDY]}]
  }
  return [list $region_area $hub $hub_inside $inside]
}
set placed_share [region_share $region]

# scan chains by location, buffers on long and high-fanout nets, then legal rows
source flow/stitch.tcl
estimate_parasitics -placement

# The repair skips nets held by case analysis, so scan_en is freed for it and held again for the report.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair is bounded to the worst path: with every endpoint in scope it ran for over ten minutes on
# this design without finishing a pass. The bound of 1000 passes is above the 393 at which the repair stops
# improving (-0.164 ns); 100 passes ended at -0.672 ns with the worst path still improving (place-9).
# The record outputs are timed against the forwarded clock, which is ideal here, so they read about 2 ns short
# and took every pass of the repair for themselves (grade-2). They are left out of it and of this stage's reports;
# the placed timing check (scripts/place_record_timing.tcl) judges them with the forwarded clock's path counted.
estimate_parasitics -placement
set_false_path -setup -to [get_ports {evt_out_data[*] evt_out_frame}]
repair_timing -setup -repair_tns 0 -max_passes 1000
detailed_placement

check_placement -verbose
global_connect

write_db build/flow/place/mangabey.odb
write_def build/flow/place/mangabey.def

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > build/flow/place/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> build/flow/place/timing.rpt
set summary [open build/flow/place/summary.rpt w]
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# hub region density
set dbu2 [expr {double($dbu) * $dbu}]
foreach stage {global legal} share [list $placed_share [region_share $region]] {
  lassign $share region_area hub hub_inside inside
  puts $summary [format "hub region after %s placement: %.0f um2, hub cells %.0f um2 with %.1f%% inside, density %.1f%% of hub cells and %.1f%% of all cells" \
    $stage [expr {$region_area / $dbu2}] [expr {$hub / $dbu2}] [expr {100 * $hub_inside / $hub}] \
    [expr {100 * $hub_inside / $region_area}] [expr {100 * $inside / $region_area}]]
}
close $summary

# Congestion on a copy, not saved. The router's overflow passes stop with GRT-0228 (an edge usage of
# 65535) on this floorplan, so the map is the first routing pass.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
tee -file build/flow/place/global_route.log {global_route -allow_congestion -congestion_iterations 0 -verbose \
  -congestion_report_file build/flow/place/congestion.rpt}

# picture of the placed layout
exec $::env(PYTHON_EXE) flow/picture.py build/flow/place/mangabey.def build/flow/place/mangabey.png {*}$kit_lefs
