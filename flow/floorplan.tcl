source flow/load.tcl

read_verilog $results/synth.v
link_design $::env(DESIGN_NAME)

# outline from the measured cell area
source $results/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Synthesis buffers long nets for its own estimate; repair rebuilds them on the real placement.
remove_buffers

source flow/macros.tcl
source $results/pins.tcl
source flow/scan_swap.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
