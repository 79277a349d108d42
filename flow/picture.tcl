# ============================================================================
# picture.tcl
# Layout picture of the final design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $::env(PICTURE_DEF)

# Supply wires are hidden so that macros and cells show.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
