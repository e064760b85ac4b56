source flow/settings.tcl
set_thread_count $flow_threads

read_db build/flow/scan/mangabey.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# supply connections for every instance
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net AVDD -inst_pattern {^u_sensor$} -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern {^u_sensor$} -pin_pattern {^AVSS$} -ground
add_global_connection -net AVDD -inst_pattern {^u_pad_avdd$} -pin_pattern {^pad$}
add_global_connection -net AVSS -inst_pattern {^u_pad_avss$} -pin_pattern {^pad$}
# the analog pads have no port, so their bond pads are joined to the supply here
add_global_connection -net AVDD -inst_pattern {^IO_BOND_u_pad_avdd$} -pin_pattern {^pad$}
add_global_connection -net AVSS -inst_pattern {^IO_BOND_u_pad_avss$} -pin_pattern {^pad$}
global_connect

# The sensor keep-out takes no core strap or rail, so it is obstructed while the grid is built.
set sensor [$block findInst u_sensor]
set sensor_box [$sensor getBBox]
set keepout [dbu $floorplan_sensor_keepout]
set core [$block getCoreArea]
set keepout_box [list \
  [expr {[$sensor_box xMin] - $keepout}] [$core yMin] \
  [$core xMax] [expr {[$sensor_box yMax] + $keepout}]]
set obstructions {}
foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box]
}

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $pdn_ring_width \
  -spacings $pdn_ring_spacing -core_offsets $pdn_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $pdn_metal5_width -pitch $pdn_metal5_pitch \
  -offset [expr {$pdn_metal5_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_top1_width -pitch $pdn_top1_pitch \
  -offset [expr {$pdn_top1_pitch / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn_top2_width -pitch $pdn_top2_pitch \
  -offset [expr {$pdn_top2_pitch / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# VDD! covers only the lower 39 um of each macro's Metal4 pins, so the Metal5 pitch is kept small
define_pdn_grid -name sram -macro -cells $kit_sram -voltage_domains CORE \
  -halo [list $floorplan_macro_halo $floorplan_macro_halo $floorplan_macro_halo $floorplan_macro_halo] \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_metal5_width -pitch $pdn_sram_pitch \
  -offset [expr {$pdn_sram_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# sensor supplies on TopMetal2 from their pads
# The pad's core-side pin is on Metal2 and Metal3 only, so a short Metal3 piece climbs to TopMetal2 by a via
# stack between the pad and the core ring. The south side of the ring is on TopMetal2 too, so both rings are cut
# where the straps pass, and the straps then cross the keep-out on TopMetal2 alone.
proc via_array {swire via x1 y1 x2 y2 pitch} {
  set pitch [dbu $pitch]
  for {set x [expr {$x1 + $pitch / 2}]} {$x + $pitch / 2 <= $x2} {incr x $pitch} {
    for {set y [expr {$y1 + $pitch / 2}]} {$y + $pitch / 2 <= $y2} {incr y $pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}
set top2 [$tech findLayer TopMetal2]
set half [dbu [expr {$pdn_sensor_strap_width / 2.0}]]
set ring_gap [dbu $pdn_sensor_ring_gap]
set strap_x {}
foreach net_name {AVDD AVSS} {
  set pin_box [[$sensor findITerm $net_name] getBBox]
  lappend strap_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / 10 * 10}]
}

# one ring gap over both straps, so that no piece of ring is left between them
set gap_x1 [expr {[tcl::mathfunc::min {*}$strap_x] - $half - $ring_gap}]
set gap_x2 [expr {[tcl::mathfunc::max {*}$strap_x] + $half + $ring_gap}]
foreach ring_net_name {VDD VSS} {
  foreach swire [[$block findNet $ring_net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top2 || [$box yMin] >= [$core yMin]
          || [$box xMax] <= $gap_x1 || [$box xMin] >= $gap_x2} {
        continue
      }
      set left [list [$box xMin] [$box yMin] $gap_x1 [$box yMax]]
      set right [list $gap_x2 [$box yMin] [$box xMax] [$box yMax]]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach part [list $left $right] {
        lassign $part left_x bottom right_x top
        if {$right_x > $left_x} {
          odb::dbSBox_create $swire $top2 {*}$part $type
        }
      }
    }
  }
}

foreach net_name {AVDD AVSS} pad_name {u_pad_avdd u_pad_avss} x $strap_x {
  set net [$block findNet $net_name]
  set pin_box [[$sensor findITerm $net_name] getBBox]
  set pad_box [[$block findInst $pad_name] getBBox]
  set x1 [expr {$x - $half}]
  set x2 [expr {$x + $half}]

  # pad pin, stack and strap
  set stack_y1 [expr {[$pad_box yMax] + [dbu 0.5]}]
  set stack_y2 [expr {$stack_y1 + 2 * $half}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer Metal3] $x1 [expr {[$pad_box yMax] - [dbu 1.0]}] $x2 $stack_y2 STRIPE
  foreach layer {Metal4 Metal5 TopMetal1} {
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $stack_y1 $x2 $stack_y2 STRIPE
  }
  odb::dbSBox_create $swire $top2 $x1 $stack_y1 $x2 [$pin_box yMax] STRIPE
  via_array $swire [$tech findVia Via3_s] $x1 $stack_y1 $x2 $stack_y2 0.48
  via_array $swire [$tech findVia Via4_s] $x1 $stack_y1 $x2 $stack_y2 0.48
  via_array $swire [$tech findVia TopVia1EWNS] $x1 $stack_y1 $x2 $stack_y2 1.6
  via_array $swire [$tech findVia TopVia2EWNS] $x1 $stack_y1 $x2 $stack_y2 2.2
  $net setSpecial
  $net setWildConnected
}

# every supply pin on a net, and each core supply a connected grid
set report [open build/flow/pdn/pdn.rpt w]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts $report "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
puts $report "unconnected supply pins: $open_pins"
close $report
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/pdn/mangabey.odb
