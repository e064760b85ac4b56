# a further repair round, on the first round's database and the parasitics that it extracted after writing it
set eco_odb build/flow/eco/mangabey.odb
set eco_spef_dir build/backend/eco
set eco_out build/flow/eco2
set eco_scratch build/backend/eco2
source flow/eco.tcl
