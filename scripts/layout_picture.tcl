# ============================================================================
# layout_picture.tcl
# Small picture of the finished block
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(LAYOUT_DEF)

# At this size single cells are not drawn, so the picture shows the macros
# over the placement density map, without nets or the power grid.
gui::set_heatmap Placement ShowLegend 0
save_image -width 400 \
    -display_option {Nets/* false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE)
