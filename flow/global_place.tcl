source flow/load.tcl
read_db $results/3_pdn.odb

# wire length alone: this placement only orders the scan chains
global_placement -density $::env(PLACE_DENSITY)

write_db $results/4_1_global_place.odb
write_def $results/4_1_global_place.def
