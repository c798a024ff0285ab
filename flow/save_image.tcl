foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
# Signal wiring covers the whole core: the picture shows cell density and
# the clock nets.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible true

# Without an area the offscreen view has no size and nothing is written.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution 0.4 $::env(IMAGE)
exit
