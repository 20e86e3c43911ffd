read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set layout $::env(IMAGE_DEF)
read_def $layout

# Supply straps, signal wires and fill hide the cells, and 800 pixels across suits a README.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 800.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  [file rootname $layout].png
