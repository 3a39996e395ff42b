# =============================================================================
# scan_swap.tcl    Swap plain flops for scan flops
# =============================================================================

# SDFH keeps the QN-only output of DFFHQN, so the swap changes no function
# with SE low. Every SE pin joins scan_en; SI stays open until stitching.
# The masters differ in pin count, so each flop is made anew under its
# own name and with its own nets.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> plain vt]} continue
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {$excluded} { incr kept; continue }
    set scan_master [[ord::get_db] findMaster [dict get $scan_swap $plain]_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en_net
    incr swapped
}
puts [format "FLOW scan_flops      %10d" $swapped]
puts [format "FLOW scan_excluded   %10d" $kept]

global_connect
