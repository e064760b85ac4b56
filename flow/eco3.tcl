# The third repair round: the edits of flow/eco.tcl on the second round's database and its extraction, with one
# more ahead of them. Each core cell that drives a net with a slew or capacitance violation in that extraction
# gets a buffer beside it (flow/eco_targets.tcl): the repairs judge such a net by its placement, not by the detour
# that the global router gave it, and left two in eco-5 (signoff-5).
set eco_odb build/flow/eco2/mangabey.odb
set eco_spef_dir build/backend/eco2
set eco_out build/flow/eco3
set eco_scratch build/backend/eco3
# eco-5 used the fourth and last antenna round for its last net
set eco_antenna_rounds 6
set eco3_buffer_cell sg13g2_buf_4
source flow/eco_targets.tcl

# As in the second round (flow/eco2.tcl): once the fillers are out, the fitted placement estimate is the source of
# parasitics for the nets that the round changes, and the extraction is read over it for the rest.
rename remove_fillers eco3_remove_fillers
proc remove_fillers {args} {
  eco3_remove_fillers {*}$args
  read_estimate_rc -corner slow
  estimate_parasitics -placement
  dict for {corner name} $::eco_spef_names {
    puts "parasitics for $corner from $::eco_spef_dir/$name.spef, over the placement estimate"
    read_spef -corner $corner $::eco_spef_dir/$name.spef
  }
}

# The buffers go in at the first electrical repair, after incremental global routing has started, so that their
# nets are routed with the rest of the round's.
set eco3_buffered 0
rename repair_design eco3_repair_design
proc repair_design {args} {
  if {!$::eco3_buffered} {
    set ::eco3_buffered 1
    eco_buffer_extracted_violators $::eco3_buffer_cell $::eco_out/electrical_targets.rpt
  }
  eco3_repair_design {*}$args
}
source flow/eco.tcl
