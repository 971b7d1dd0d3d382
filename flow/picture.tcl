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
