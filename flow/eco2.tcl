# The second repair round: the same edits as flow/eco.tcl on the first round's database, with the parasitics that
# the first round extracted after writing it.
set eco_odb build/flow/eco/mangabey.odb
set eco_spef_dir build/backend/eco
set eco_out build/flow/eco2
set eco_scratch build/backend/eco2

# In the first round (eco-4) the repairs had no estimate for the nets they changed (EST-0027, wire load models with
# no wire): 17 nets that its buffers drive span 0.84 to 1.66 mm of pins each (half perimeter), and were sized as if
# their wire were free. Here, once the fillers are out, the fitted placement estimate becomes the source of
# parasitics and the extracted files are read again over it: unchanged nets keep their extracted parasitics, and
# each net that a repair changes is estimated from its placement. Set before the fillers go, the estimate stopped
# the first repair with EST-0104 (inconsistent parasitics state).
rename remove_fillers eco2_remove_fillers
proc remove_fillers {args} {
  eco2_remove_fillers {*}$args
  read_estimate_rc -corner slow
  estimate_parasitics -placement
  dict for {corner name} $::eco_spef_names {
    puts "parasitics for $corner from $::eco_spef_dir/$name.spef, over the placement estimate"
    read_spef -corner $corner $::eco_spef_dir/$name.spef
  }
}
source flow/eco.tcl
