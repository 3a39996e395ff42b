# =============================================================================
# vt_share.tcl    SLVT share of the standard cells
# =============================================================================
#
# Usage: FLOW_DEF=final.def openroad -exit vt_share.tcl
# Exits 1 above 25%, or when the layout holds no standard cells.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

# Spare cells (spare_g<NN>_<kind>_<k>) are left out of the count, because
# their LVT masters would otherwise lower the share.
set limit_pct 25.0
set counts {L 0 SL 0 R 0}
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    if {[regexp {^spare_g\d\d_.+_\d+$} [$inst getName]]} {
        incr spare_count
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} { dict incr counts $vt }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL no standard cells in $::env(FLOW_DEF)"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "VT cells %d LVT %d SLVT %d RVT %d slvt_pct %.2f limit_pct %.1f spares_excluded %d" $total \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share $limit_pct $spare_count]
if {$share > $limit_pct} {
    puts [format "FAIL SLVT is %.2f%% of the cells" $share]
    exit 1
}
