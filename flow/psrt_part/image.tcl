# =============================================================================
# image.tcl : picture of the placed or the routed partition
# =============================================================================

source flow/psrt_part/load.tcl

set image $::env(PART_IMAGE)
set database [dict get {placed 3_2_dplace routed final} $image]
read_db $build/$database.odb

save_image -width 700 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  [file normalize runs/psrt_part_$image.png]
