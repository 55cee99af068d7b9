# =============================================================================
# image.tcl : picture of the placed partition
# =============================================================================

source flow/psrt_part/load.tcl

read_db $build/3_2_dplace.odb

save_image -width 700 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  [file normalize runs/psrt_part_placed.png]
