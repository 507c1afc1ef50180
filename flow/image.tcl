# ==============================================================================
# image.tcl    Picture of a placed stage
# ==============================================================================

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply wires hidden, so that cells and macros show
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
