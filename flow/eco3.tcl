# a further repair round, on the second round's database and its extraction
set eco_odb build/flow/eco2/mangabey.odb
set eco_spef_dir build/backend/eco2
set eco_out build/flow/eco3
set eco_scratch build/backend/eco3
source flow/eco.tcl
