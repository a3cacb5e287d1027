# Layout picture from a DEF checkpoint

foreach lef [concat [list $::env(PNR_TECH_LEF)] $::env(PNR_LEFS)] {
    read_lef $lef
}
read_def $::env(PNR_PICTURE_DEF)

# Die in microns
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# The margin holds the pin markers, and the strip below the die the scale bar
set margin [expr {0.03 * $die_width}]
set area_x0 [expr {$die_x0 - $margin}]
set area_y0 [expr {$die_y0 - $margin - 0.10 * $die_height}]
set area_x1 [expr {$die_x1 + $margin}]
set area_y1 [expr {$die_y1 + $margin}]

# Supply wiring hides the cells, so it is left out of the picture
set width_px 1600
save_image -width $width_px -area [list $area_x0 $area_y0 $area_x1 $area_y1] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PNR_PICTURE)

# Die outline and scale bar
# The scale bar of the layout view is painted on screen only and never reaches a saved image, so
# both are drawn onto the picture. Lines and text are twice their final size because make halves it.
set pixels_per_um [expr {$width_px / ($area_x1 - $area_x0)}]
proc to_pixels {x y} {
    global area_x0 area_y1 pixels_per_um
    return [format "%.1f,%.1f" [expr {($x - $area_x0) * $pixels_per_um}] [expr {($area_y1 - $y) * $pixels_per_um}]]
}

set bar_um [expr {10 ** int(floor(log10($die_width / 4.0)))}]
foreach step {5 2} {
    if {$step * $bar_um <= $die_width / 4.0} {
        set bar_um [expr {$step * $bar_um}]
        break
    }
}
set bar_y [expr {$die_y0 - $margin - 0.05 * $die_height}]
set bar_x1 [expr {$die_x0 + $bar_um}]
set tick [expr {0.015 * $die_height}]
set text_x [expr {int(($bar_x1 - $area_x0) * $pixels_per_um) + 16}]
set text_y [expr {int(($area_y1 - $bar_y) * $pixels_per_um) + 12}]
set label_x [expr {int($margin * $pixels_per_um)}]
set label_y [expr {int(($bar_y - $area_y0) * $pixels_per_um) - 12}]

exec -ignorestderr convert $::env(PNR_PICTURE) -fill none -stroke white -strokewidth 4 \
    -draw "rectangle [to_pixels $die_x0 $die_y1] [to_pixels $die_x1 $die_y0]" \
    -draw "line [to_pixels $die_x0 $bar_y] [to_pixels $bar_x1 $bar_y]" \
    -draw "line [to_pixels $die_x0 [expr {$bar_y - $tick}]] [to_pixels $die_x0 [expr {$bar_y + $tick}]]" \
    -draw "line [to_pixels $bar_x1 [expr {$bar_y - $tick}]] [to_pixels $bar_x1 [expr {$bar_y + $tick}]]" \
    -stroke none -fill white -font DejaVu-Sans -pointsize 32 \
    -annotate +$text_x+$text_y "$bar_um um" \
    -gravity SouthEast -annotate +$label_x+$label_y [format "die %.2f x %.2f um" $die_width $die_height] \
    $::env(PNR_PICTURE)
