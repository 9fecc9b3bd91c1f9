read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Cells under a pixel in height are not drawn, so the picture is taken at 0.25 um a pixel and shrunk later.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} -display_option {Tracks/Pref false} $::env(IMAGE_FILE)
