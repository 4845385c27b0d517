# -----------------------------------------------------------------------------
# image.tcl : placement density picture of a placed level
# -----------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Standard cells are too small to draw at this size, so their density is shown
# instead. The power grid would hide it.
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(IMAGE_FILE)
