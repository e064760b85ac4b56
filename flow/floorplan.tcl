source flow/settings.tcl
set_thread_count $flow_threads

foreach lef $kit_lefs {
  read_lef $lef
}
foreach lib $kit_libs_slow {
  read_liberty $lib
}
read_verilog build/flow/synth/mangabey.v
link_design mangabey

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# core size from the synthesized area
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  } elseif {[$master getName] eq $kit_sram} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 1 "expected 8 instances of $kit_sram, found [llength $macros]"
}

set grid 30.24
set needed [expr {($cell_area + $macro_area + $floorplan_sensor_area) / $floorplan_utilization}]
# the side goes to the nearest whole grid step, which keeps starting utilization within one point of the target
# (a step of 30.24 um moves it by about three points at this size, so rounding up can miss by more than one)
set side [expr {round(sqrt($needed) / $grid) * $grid}]
set pad_depth [expr {$floorplan_bondpad_size + $floorplan_sealring_offset + $floorplan_pad_height}]
set offset [expr {ceil(($pad_depth + $floorplan_core_margin) / $grid) * $grid}]
set die [expr {$side + 2 * $offset}]
set utilization [expr {($cell_area + $macro_area + $floorplan_sensor_area) / ($side * $side)}]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die $die] \
  -core_area [list $offset $offset [expr {$offset + $side}] [expr {$offset + $side}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set report [open build/flow/floorplan/floorplan.rpt w]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, sensor area %.0f um2" \
  $cell_count $cell_area $macro_area $floorplan_sensor_area]
puts $report [format "core side %.2f um, die side %.2f um, core offset %.2f um, utilization %.1f%%" \
  $side $die $offset [expr {100.0 * $utilization}]]

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $floorplan_pad_height
make_fake_io_site -name IOLibCSite -width $floorplan_corner -height $floorplan_corner
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$floorplan_bondpad_size + $floorplan_sealring_offset}]

set pad_of_port {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm pad]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set pad_of_port [[$iterm getNet] getName] $inst
  }
}
proc supply_pad {kind side} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind" && [string match *_$side [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 2 "expected one sg13g2_IOPad$kind pad for the $side side, found [llength $found]"
  }
  return [lindex $found 0]
}
proc port_pad {port} {
  upvar #0 pad_of_port pad_of_port
  if {![dict exists $pad_of_port $port]} {
    utl::error FLW 3 "no pad drives or reads port $port"
  }
  return [dict get $pad_of_port $port]
}

# place_pad takes the pad's lower or left edge, counted from the die's origin
proc place_side {row names centers} {
  upvar #0 floorplan_pad_width width
  foreach name $names center $centers {
    place_pad -row $row -location [expr {round($center - $width / 2.0)}] [$name getName]
  }
}

set center [expr {$offset + $side / 2.0}]
set pitch $floorplan_pad_pitch

set north [list [supply_pad Vdd north] [supply_pad IOVss north] [port_pad evt_in_frame]]
foreach bit {0 1 2 3} {
  lappend north [port_pad "evt_in_data\[$bit\]"]
}
lappend north [port_pad evt_in_clk]
foreach bit {4 5 6 7} {
  lappend north [port_pad "evt_in_data\[$bit\]"]
}
lappend north [port_pad evt_in_busy] [supply_pad IOVdd north] [supply_pad Vss north]
set first [expr {$center - 7 * $pitch}]
set positions {}
for {set i 0} {$i < [llength $north]} {incr i} {
  lappend positions [expr {$first + $i * $pitch}]
}
place_side IO_NORTH $north $positions

set east [list [supply_pad Vdd east] [supply_pad IOVss east] [port_pad evt_out_frame]]
foreach bit {7 6 5 4 3 2 1 0} {
  lappend east [port_pad "evt_out_data\[$bit\]"]
}
lappend east [port_pad evt_out_clk] [supply_pad IOVdd east] [supply_pad Vss east]
set first [expr {$center - 6.5 * $pitch}]
set positions {}
for {set i 0} {$i < [llength $east]} {incr i} {
  lappend positions [expr {$first + $i * $pitch}]
}
place_side IO_EAST $east $positions

# clk is the northernmost west pad, so the west side is listed from the top down
set west {}
foreach port $floorplan_west_pads {
  lappend west [port_pad $port]
}
lappend west [supply_pad Vdd west] [supply_pad IOVss west] [supply_pad IOVdd west] [supply_pad Vss west]
set first [expr {$offset + $side - $pitch / 2.0}]
set positions {}
for {set i 0} {$i < [llength $west]} {incr i} {
  lappend positions [expr {$first - $i * $pitch}]
}
place_side IO_WEST $west $positions

# sensor supplies sit under the sensor, the rest spread along the south side
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
  utl::error FLW 4 "sensor instance u_sensor not found"
}
set sensor_master [$sensor getMaster]
set sensor_x [expr {$offset + $side - $floorplan_sensor_inset - [um [$sensor_master getWidth]]}]
set sensor_y [expr {$offset + $floorplan_sensor_inset}]
set sensor_x [expr {floor($sensor_x / 0.48) * 0.48}]
set sensor_y [expr {ceil(($sensor_y - $offset) / $kit_row_height) * $kit_row_height + $offset}]

# the lowest shape of a sensor pin, or the core-side shape of a pad pin
proc pin_center_x {master pin {edge bottom}} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 5 "[$master getName] has no pin $pin"
  }
  set best {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set key [expr {$edge eq "bottom" ? [$box yMin] : -[$box yMax]}]
      if {$best eq "" || $key < [lindex $best 0]} {
        set best [list $key [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return [um [lindex $best 1]]
}
set south {}
set positions {}
foreach kind {Vdd IOVss IOVdd Vss} fraction {0.1 0.3 0.5 0.7} {
  lappend south [supply_pad $kind south]
  lappend positions [expr {$offset + $fraction * $side}]
}
set analog_master [[$block findInst u_pad_avdd] getMaster]
set pin_shift [expr {[pin_center_x $analog_master pad top] - $floorplan_pad_width / 2.0}]
set avdd_x [expr {$sensor_x + [pin_center_x $sensor_master AVDD] - $pin_shift}]
set avss_x [expr {$sensor_x + [pin_center_x $sensor_master AVSS] - $pin_shift}]
if {abs($avss_x - $avdd_x) < $pitch} {
  set avss_x [expr {$avdd_x + ($avss_x >= $avdd_x ? $pitch : -$pitch)}]
}
lappend south [$block findInst u_pad_avdd] [$block findInst u_pad_avss]
lappend positions $avdd_x $avss_x
place_side IO_SOUTH $south $positions

# Pad supplies are joined before the ring abuts, so that its nets are VDD, VSS, IOVDD and IOVSS.
# Cells stay unconnected until the power grid, because scan_replace crashes on cells with supply pins joined.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$floorplan_io_fillers
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$floorplan_bondpad_size}]] $pads
remove_io_rows

# macro rows, from the top edge down on the row grid
set scale [expr {$side / $floorplan_plan_side}]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set bottom [expr {$floorplan_bottom_strip * $scale}]
set band [expr {($side - 4 * $macro_height - $floorplan_spine_gap - $bottom) / 2.0}]
proc snap_row {y} {
  upvar #0 offset offset kit_row_height pitch
  return [expr {floor(($y - $offset) / $pitch + 1e-9) * $pitch + $offset}]
}
set top [expr {$offset + $side}]
set row_y(0) [snap_row [expr {$top - $macro_height}]]
set row_y(1) [snap_row [expr {$row_y(0) - $band - $macro_height}]]
set row_y(2) [snap_row [expr {$row_y(1) - $floorplan_spine_gap - $macro_height}]]
set row_y(3) [snap_row [expr {$row_y(2) - $band - $macro_height}]]
set orient(0) R0
set orient(1) MX
set orient(2) R0
set orient(3) MX
set east_x [expr {floor(($offset + $side - $macro_width - $offset) / 0.48) * 0.48 + $offset}]

for {set bank 0} {$bank < 4} {incr bank} {
  foreach half {0 1} x [list $offset $east_x] {
    set index [expr {2 * $bank + $half}]
    set macro {}
    foreach inst $macros {
      if {[regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> number] && $number == $index} {
        lappend macro $inst
      }
    }
    if {[llength $macro] != 1} {
      utl::error FLW 6 "expected one macro under u_sram\[$index\], found [llength $macro]"
    }
    set macro [lindex $macro 0]
    place_macro -macro_name [$macro getName] -location [list $x $row_y($bank)] -orientation $orient($bank) -exact
    $macro setPlacementStatus FIRM
    puts $report [format "macro %s at (%.2f, %.2f) %s" [$macro getName] [expr {$x - $offset}] [expr {$row_y($bank) - $offset}] $orient($bank)]
  }
}
puts $report [format "bands %.1f um, bottom strip %.1f um, centre column %.1f um" \
  $band [expr {$row_y(3) - $offset}] [expr {$east_x - $offset - $macro_width}]]

# macro halos, the spine gap included
set halo $floorplan_macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([um [$box xMin]] - $halo, $offset)}]
  set y1 [expr {max([um [$box yMin]] - $halo, $offset)}]
  set x2 [expr {min([um [$box xMax]] + $halo, $offset + $side)}]
  set y2 [expr {min([um [$box yMax]] + $halo, $offset + $side)}]
  odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}
odb::dbBlockage_create $block [dbu $offset] [dbu [expr {$row_y(2) + $macro_height}]] \
  [dbu [expr {$offset + $macro_width}]] [dbu $row_y(1)]
odb::dbBlockage_create $block [dbu $east_x] [dbu [expr {$row_y(2) + $macro_height}]] \
  [dbu [expr {$offset + $side}]] [dbu $row_y(1)]

# sensor and its keep-out
$sensor setOrient R0
$sensor setLocation [dbu $sensor_x] [dbu $sensor_y]
$sensor setPlacementStatus FIRM
set keepout $floorplan_sensor_keepout
set sensor_box [$sensor getBBox]
odb::dbBlockage_create $block \
  [expr {[$sensor_box xMin] - [dbu $keepout]}] [expr {[$sensor_box yMin] - [dbu $keepout]}] \
  [expr {[$sensor_box xMax] + [dbu $keepout]}] [expr {[$sensor_box yMax] + [dbu $keepout]}]
puts $report [format "sensor at (%.2f, %.2f), keep-out %.1f um" [expr {$sensor_x - $offset}] [expr {$sensor_y - $offset}] $keepout]

# Rows stop at the macro and sensor halos. Left whole, their Metal1 rails ran across the macros and shorted
# to the SRAMs' own Metal1 in the extracted layout.
cut_rows -halo_width_x $halo -halo_width_y $halo

# hub region: the centre column and the inner part of each band, in five rectangles
set column_x1 [expr {$offset + $macro_width + $halo}]
set column_x2 [expr {$east_x - $halo}]
set reach $floorplan_hub_band_width
set north_y1 [expr {$row_y(1) + $macro_height + $halo}]
set north_y2 [expr {$row_y(0) - $halo}]
set south_y1 [expr {$row_y(3) + $macro_height + $halo}]
set south_y2 [expr {$row_y(2) - $halo}]
set hub_boxes [dict create \
  hub_north [list [expr {$column_x1 - $reach}] $north_y1 [expr {$column_x2 + $reach}] $north_y2] \
  hub_south [list [expr {$column_x1 - $reach}] $south_y1 [expr {$column_x2 + $reach}] $south_y2] \
  hub_top [list $column_x1 $north_y2 $column_x2 [expr {$offset + $side}]] \
  hub_spine [list $column_x1 $south_y2 $column_x2 $north_y1] \
  hub_bottom [list $column_x1 $row_y(3) $column_x2 $south_y1]]
set region_area 0.0
set region [odb::dbRegion_create $block hub]
$region setRegionType INCLUSIVE
dict for {name box} $hub_boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set region_area [expr {$region_area + ($x2 - $x1) * ($y2 - $y1)}]
}
# density cap for the global placer in the column beside banks 1 and 2, removed again after global placement
set spine_cap [odb::dbBlockage_create $block [dbu $column_x1] [dbu $south_y2] [dbu $column_x2] [dbu $north_y1]]
$spine_cap setMaxDensity $floorplan_spine_density

set hub_area 0.0
set hub_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  foreach pattern $floorplan_hub_patterns {
    if {[string match $pattern [$inst getName]]} {
      set hub_area [expr {$hub_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
      incr hub_count
      break
    }
  }
}
puts $report [format "hub region %.0f um2, %d cells, %.0f um2 of cells, density %.1f%%" \
  $region_area $hub_count $hub_area [expr {100.0 * $hub_area / $region_area}]]
close $report

write_db build/flow/floorplan/mangabey.odb
