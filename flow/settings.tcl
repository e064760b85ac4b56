# every OpenROAD stage, pinned so that runs repeat exactly
set flow_threads 8

# kit
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_sram RM_IHPSG13_1P_512x64_c2_bm_bist

set kit_lefs [list \
  $kit_platform/lef/sg13g2_tech.lef \
  $kit_platform/lef/sg13g2_stdcell.lef \
  $kit_platform/lef/sg13g2_io.lef \
  $kit_platform/lef/bondpad_70x70.lef \
  $kit_sram_dir/lef/$kit_sram.lef \
  views/temp_sensor.lef]

set kit_libs_slow [list \
  $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_sram_dir/lib/${kit_sram}_slow_1p08V_125C.lib \
  views/temp_sensor_slow_1p08V_125C.lib]
set kit_libs_fast [list \
  $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_sram_dir/lib/${kit_sram}_fast_1p32V_m55C.lib \
  views/temp_sensor_fast_1p32V_m40C.lib]

set kit_site CoreSite
set kit_row_height 3.78
set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low {sg13g2_tielo L_LO}

# the platform's list, plus the pads so that ABC never uses an input pad as a buffer
set kit_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# synthesis
set synth_top mangabey
# the hub keeps its hierarchy so that the floorplan finds its cells by name
set synth_kept_modules {event_loader context_store step_scheduler interpolator newton_solver sram_512x64 clock_gate clock_mux sync_2ff reset_sync}
# The flow builds one database for both speed grades, so synthesis and every repair aim at the faster one
# (130 MHz, 7.69 ns); the 117.5 MHz grade's sign-off judges the same database against 8.51 ns.
set synth_clock_period_ps 7690
# the area script of the stock flow maps for delay, which met timing on this kit where the default did not
set synth_abc_script {+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c}

# floorplan
set floorplan_utilization 0.52
set floorplan_sensor_area [expr {240.0 * 180.0}]
set floorplan_pad_width 80.0
set floorplan_pad_height 180.0
set floorplan_corner 180.0
set floorplan_bondpad_size 70.0
set floorplan_sealring_offset 70.0
set floorplan_core_margin 35.0
set floorplan_io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set floorplan_pad_pitch 90.0

set floorplan_west_pads {clk rst_n ring_clk ring_in ring_update ring_out scan_en test_mode alert}

# macro rows at the planned 1,842 um side, scaled with the real side
set floorplan_plan_side 1842.0
set floorplan_spine_gap 10.0
set floorplan_bottom_strip 250.0
set floorplan_macro_halo 5.0

set floorplan_sensor_inset 25.0
set floorplan_sensor_keepout 25.0

set floorplan_hub_patterns {u_core.u_event_loader/* u_core.u_context_store/* u_core.u_step_scheduler/* u_core.u_interpolator/* u_core.u_newton_solver/*}
set floorplan_hub_band_width 300.0
# The interpolator's own nets took about 60% of the Metal2 and Metal4 crossings in the centre column beside banks 1
# and 2, which left no room for the nets from band to band (grt-1). The global placer may fill the column to 85% of
# its area only.
set floorplan_spine_density 85.0

# scan
set scan_chains 4
set scan_strip_height 60.0
set scan_first_stage_patterns {*/meta$*}

# power grid
set pdn_rail_width 0.44
# The ring's sides are wider than 5 um and run far longer than 50 um side by side, so the kit's rule TM2.bR
# asks 5 um between the VDD and VSS sides on TopMetal2. The ring keeps its outer edge 30 um from the core.
set pdn_ring_width 10.0
set pdn_ring_spacing 5.0
set pdn_ring_offset 5.0
set pdn_metal5_width 2.2
set pdn_metal5_pitch 37.8
set pdn_top1_width 4.0
# Each TopMetal1 strap takes its Metal1 rails up through a via stack every row, which blocked about two of the 15
# Metal4 tracks of every gcell. At twice the first pitch the global router's detours round the macro rows fell by a
# quarter and its overflow passes from 21 to 8 (grt-1), and the static drop stays far below its bar.
set pdn_top1_pitch 151.2
set pdn_top2_width 4.0
set pdn_top2_pitch 75.6
set pdn_sensor_strap_width 10.0
set pdn_sensor_ring_gap 5.0
set pdn_sram_pitch 18.0

# parasitic estimates
# Over every net above 20 fF of the routed design, the extracted slow-corner wire capacitance came out 1.23 times
# the placement estimate, and repair on the kit's figures left 0.92 ns of setup and 118 slew misses after routing.
# The slow corner's wire estimate is therefore raised by this factor.
set estimate_slow_cap_scale 1.25
# Per layer, the kit's figures miss most on Metal5. A least-squares fit of the sign-off extraction of signoff-2
# (3,184 nets over 200 um; wire length by layer from the routed DEF, plus a term per pin) gave 0.127, 0.184, 0.188
# and 0.192 fF/um on Metal2 to Metal5, against the kit's 0.169, 0.183, 0.166 and 0.086: the long nets that global
# routing puts on Metal5 carried twice their estimate, and a setup path estimated +1.0 ns at global route missed by
# 0.33 ns once extracted. The slow corner's layer estimates are the larger of the two, raised by 10% for detours
# (pF/um). The sign-off extraction also takes the technology LEF's 20 ohm for each cut of Via1 to Via4, where the
# kit's estimate has 2 (kohm per cut).
set estimate_slow_layer_cap {Metal2 1.86e-4 Metal3 2.02e-4 Metal4 2.07e-4 Metal5 2.12e-4}
set estimate_via_resistance {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3}

proc read_estimate_rc {args} {
  upvar #0 kit_platform platform estimate_slow_cap_scale scale estimate_slow_layer_cap layer_cap \
    estimate_via_resistance via_resistance
  source $platform/setRC.tcl
  set source [open $platform/setRC.tcl]
  set text [read $source]
  close $source
  foreach {line layer resistance capacitance} [regexp -all -inline \
      {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    if {[dict exists $layer_cap $layer]} {
      set capacitance [dict get $layer_cap $layer]
    } else {
      set capacitance [expr {$capacitance * $scale}]
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance {*}$args
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance {*}$args
  }
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text line resistance capacitance]} {
    utl::error FLW 100 "no signal wire figures in $platform/setRC.tcl"
  }
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$args
}

# clock tree
# Each SRAM clock pin runs this far ahead of the registers (ns at the slow corner): the read paths of the 130 MHz
# grade missed by up to 0.53 ns (grade-1) while the SRAM inputs kept over 5 ns of setup slack. The skew cap of
# 0.6 ns over every sink, SRAM pins included, bounds it.
set cts_sram_advance 0.25

# placement
set place_density 0.72
set place_timing_driven 1
set place_forward_buffer sg13g2_buf_16
# registers placed beside the driver of their data input after global placement (flow/place.tcl)
set place_driver_patterns {u_core.u_interpolator/held_4*}

# routing
set route_signal_layers Metal2-Metal5

# Chains of setup-repair buffers
# repair_timing -setup can string dozens of one-load rebuffer* cells in a row on one path and then fail on it: at
# the 130 MHz target the tree stage's repair left 51 sg13g2_buf_1 in a chain on a divider path that had met
# (-1.32 ns, grade-2). Every chain of at least min_length such buffers, each driving only the next, is removed
# whole; the repairs that follow see the path again without it. Returns the number of buffers removed.
proc remove_rebuffer_chains {{min_length 4}} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *rebuffer* $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match *rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      dict set next $name [$load getName]
      dict set has_previous [$load getName] 1
    }
  }
  set names {}
  set chains 0
  dict for {head -} $next {
    if {[dict exists $has_previous $head]} {
      continue
    }
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
      incr chains
    }
  }
  # remove_buffers with no argument would strip every buffer, the clock tree too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "rebuffer chains: $chains of $min_length or more buffers, [llength $names] buffers removed"
  return [llength $names]
}

# A setup repair whose buffer chains are removed and repaired again without new buffers, so that none is left.
proc repair_setup_without_chains {args} {
  repair_timing -setup {*}$args
  if {[remove_rebuffer_chains] > 0} {
    repair_timing -setup {*}$args -skip_buffering
  }
}
