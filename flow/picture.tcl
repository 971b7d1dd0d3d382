# ==============================================================================
# picture.tcl
# Layout picture of a DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fillers hide the placement at this scale, and the M8 and M9 mesh hides the rest.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/V8 false} \
    -display_option {Layers/M9 false} \
    $::env(PICTURE_PNG)

# ------------------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------------------

# Without the GUI the layer colours can't be set, so the picture has
# OpenROAD's defaults. The swatches give them as dense wiring shows them.
set layers {
    M1 #0000ff
    M2 #ff0000
    M3 #09df00
    M4 #bff651
    M5 #e02161
    M6 #21d9ff
    M7 #ff6da1
}

set picture $::env(PICTURE_PNG)
set legend [file rootname $picture]_legend.png
set width [exec identify -format %w $picture]

set draw {}
set x 16
foreach {layer color} $layers {
    lappend draw -fill $color -draw "rectangle $x,14 [expr {$x + 26}],36"
    lappend draw -fill white -annotate +[expr {$x + 34}]+32 $layer
    incr x 92
}
lappend draw -fill white -annotate +[expr {$x + 12}]+32 \
    "M8, V8, M9 and fill cells hidden, $::env(PICTURE_RESOLUTION) um per pixel"

exec -ignorestderr convert -size ${width}x50 xc:black -font DejaVu-Sans -pointsize 20 {*}$draw $legend
exec -ignorestderr convert $picture $legend -append +repage $picture
file delete $legend
