# ==============================================================================
# image.tcl    Picture of a placed stage
# ==============================================================================

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution 2.0 $::env(IMAGE_FILE)
