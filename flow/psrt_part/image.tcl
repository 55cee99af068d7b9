# =============================================================================
# image.tcl : picture of the placed partition
# =============================================================================

source flow/psrt_part/load.tcl

read_db $build/3_2_dplace.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
save_image -resolution 0.05 runs/psrt_part_placed.png
exit
