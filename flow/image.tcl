# =============================================================================
# image.tcl    Layout picture of bis from a DEF
# =============================================================================

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
