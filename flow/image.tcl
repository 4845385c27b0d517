# -----------------------------------------------------------------------------
# image.tcl : picture of a placed or routed level
# -----------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Standard cells are too small to draw at this size, so a placed level shows
# their density and a routed one its signal wiring. The power grid would hide
# either.
if {$::env(IMAGE_KIND) eq "place"} {
    save_image -width $::env(IMAGE_WIDTH) \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        -display_option {{Heat Maps/Placement Density} true} \
        $::env(IMAGE_FILE)
} else {
    save_image -width $::env(IMAGE_WIDTH) \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        $::env(IMAGE_FILE)
}
