source flow/load.tcl
read_db $results/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails joined straight up to the block's pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_STRAP_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER) -width 2.2 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $::env(PDN_STRAP_LAYER)]

# The SRAM supply pins run upright on Metal4, so flat Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer $::env(PDN_MACRO_LAYER) -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers [list Metal4 $::env(PDN_MACRO_LAYER)]
add_pdn_connect -grid sram -layers [list $::env(PDN_MACRO_LAYER) $::env(PDN_STRAP_LAYER)]

pdngen

check_power_grid -net VDD -floorplanning -error_file $reports/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $reports/pdn_vss.rpt

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
