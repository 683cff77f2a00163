# ----------------------------------------------------------------------
# image.tcl  Picture of a layout from its DEF
# ----------------------------------------------------------------------
#
# Run by OpenROAD itself, since the router draws no pictures. The DEF,
# the LEF files and the picture come from IMAGE_DEF, IMAGE_LEFS and
# IMAGE_PNG. The supply nets are hidden so that the cells show.

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
