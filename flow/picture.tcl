# Layout picture from a DEF checkpoint

foreach lef [concat [list $::env(PNR_TECH_LEF)] $::env(PNR_LEFS)] {
    read_lef $lef
}
read_def $::env(PNR_PICTURE_DEF)

# Supply wiring hides the cells, so it is left out of the picture
save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PNR_PICTURE)
