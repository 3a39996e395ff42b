# =============================================================================
# layout_faults.tcl    Routed bis with measurement faults injected
# =============================================================================
#
# Usage: FLOW_DEF=final.def FAULT_DIR=dir openroad -exit layout_faults.tcl
# Writes one layout a fault; each measurement script must reject its own.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

# The ring reset's buffers and hold delay cells on the slowest delay cell,
# then restored. The chain from the pin may start with a hold cell.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set swapped {}
set nets [list [[$block findBTerm ring_rst_n] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![string match {BUF*} $master] && ![string match {HB*} $master]} continue
        if {$master ne [$delay_master getName]} {
            lappend swapped [list $inst [$inst getMaster]]
            $inst swapMaster $delay_master
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
}
if {[llength $swapped] == 0} {
    error "no buffer or delay cell to slow on ring_rst_n in $::env(FLOW_DEF)"
}
write_def $fault_dir/reset_slow.def
foreach pair $swapped {
    lassign $pair inst master
    $inst swapMaster $master
}

# One spare gate with a floating input, then removed
set spare NULL
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d\d_.+_\d+$} [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        set spare $inst
        break
    }
}
if {$spare eq "NULL"} {
    error "no spare gate in $::env(FLOW_DEF)"
}
set spare_pin NULL
foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set spare_pin $iterm
        break
    }
}
if {$spare_pin eq "NULL"} {
    error "spare [$spare getName] has no connected input"
}
set tie_net [$spare_pin getNet]
$spare_pin disconnect
write_def $fault_dir/spare_floating.def
$spare_pin connect $tie_net

odb::dbInst_destroy $spare
write_def $fault_dir/spare_missing.def

set logic {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [[$inst getMaster] isBlock]} continue
    lappend logic $inst
}

# A fifth of the logic renamed as hold buffers
set count 0
foreach inst [lrange $logic 0 [expr {[llength $logic] / 5}]] {
    $inst rename hold[incr count 1000000]
}
write_def $fault_dir/hold.def

# A third of the logic on SLVT twins
foreach inst [lrange $logic 0 [expr {[llength $logic] / 3}]] {
    regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
}
write_def $fault_dir/slvt.def

# One SRAM clock pin cut off its buffer
set sram [$block findInst u_dir_b0_w3.u_macro]
[$sram findITerm clk] disconnect
write_def $fault_dir/sram_clock.def

# No rows
foreach row [$block getRows] { odb::dbRow_destroy $row }
write_def $fault_dir/rows.def
