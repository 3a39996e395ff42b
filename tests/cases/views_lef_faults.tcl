# =============================================================================
# views_lef_faults.tcl    bis views with a moved pin, outline or reference
# =============================================================================
#
# Usage: tclsh views_lef_faults.tcl bis.lef bis_SS_arrival.txt FAULT_DIR
# Writes one view a fault; the read-back must reject each.

lassign $argv lef_file arrival_file fault_dir
file mkdir $fault_dir
set source [open $lef_file]
set text [read $source]
close $source

if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "$lef_file has no SIZE line"
}

# ha_req_valid mirrored from the north edge onto the south edge
set moved 0
set lines {}
set inside 0
foreach line [split $text \n] {
    if {[regexp {^\s*PIN ha_req_valid$} $line]} { set inside 1 }
    if {$inside && [regexp {^(\s*RECT)\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;} $line -> head lx ly ux uy]} {
        set line [format "%s  %s %.3f %s %.3f ;" $head $lx [expr {$height - $uy}] $ux [expr {$height - $ly}]]
        incr moved
    }
    if {[regexp {^\s*END ha_req_valid$} $line]} { set inside 0 }
    lappend lines $line
}
if {$moved == 0} { error "$lef_file has no shape of ha_req_valid" }
set out [open $fault_dir/bis_pin_south.lef w]
puts -nonewline $out [join $lines \n]
close $out

# The outline 1.08 um taller than the frozen die
regsub {SIZE [0-9.]+ BY [0-9.]+ ;} $text "SIZE $width BY [format %.3f [expr {$height + 1.08}]] ;" taller
set out [open $fault_dir/bis_outline.lef w]
puts -nonewline $out $taller
close $out

# The clk arrivals at SS under ring_clk's reference register
set source [open $arrival_file]
set lines [split [string trimright [read $source] \n] \n]
close $source
set references {}
foreach line [lrange $lines 1 end] { dict set references [lindex $line 0] [lindex $line 4] }
if {![dict exists $references clk] || ![dict exists $references ring_clk]} {
    error "$arrival_file has no reference register of clk and ring_clk"
}
set out [open $fault_dir/bis_SS_arrival.txt w]
foreach line $lines {
    if {[lindex $line 0] eq "clk"} {
        set line [string map [list [dict get $references clk] [dict get $references ring_clk]] $line]
    }
    puts $out $line
}
close $out
