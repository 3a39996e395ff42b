# =============================================================================
# image.tcl    Layout picture of bis from a DEF
# =============================================================================

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
