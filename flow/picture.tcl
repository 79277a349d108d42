# ============================================================================
# picture.tcl
# Routed view of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Supply wires are hidden so that the signal routing shows. The resolution
# of 0.32 um per pixel keeps the picture under 400 kB.
save_image -resolution 0.32 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
