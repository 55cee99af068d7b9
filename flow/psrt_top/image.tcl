# ============================================================================
# image.tcl : picture of the placed top
# ============================================================================

set input 6_place
source [file dirname [info script]]/load.tcl

save_image -width 2000 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(TOP_IMAGE)
