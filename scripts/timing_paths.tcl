# =============================================================================
# timing_paths.tcl    Worst endpoints of one mode and corner, by class
# =============================================================================
#
# Usage: FLOW_DEF=final.def FLOW_SPEF=corner.spef PATH_MODE=func|shift
#        PATH_CORNER=SS|FF PATH_CHECK=setup|hold PATH_COUNT=N
#        PATH_REPORT=out.txt openroad -exit timing_paths.tcl
# Exits 1 when the layout has no path of the kind asked for.

source flow/settings.tcl

set mode   $::env(PATH_MODE)
set corner $::env(PATH_CORNER)
set check  $::env(PATH_CHECK)
set count  $::env(PATH_COUNT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
switch -- $corner {
    SS      { set libs $slow_libs }
    FF      { set libs $fast_libs }
    default { error "PATH_CORNER must be SS or FF, not $corner" }
}
# OpenSTA passes no clock edge through an ICG whose enable or test enable is
# held at 1, as in shift mode. A run-time copy of each sequential library
# drops that condition on the gate's clock arcs, so the gated registers are
# timed as the sign-off timing does.
set lib_dir [file dirname $::env(PATH_REPORT)]
foreach lib $libs {
    if {![string match *SEQ* $lib]} {
        read_liberty $lib
        continue
    }
    set copy $lib_dir/[file tail $lib]
    set in [open $lib r]
    set text [read $in]
    close $in
    set conditions [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$conditions == 0} {
        puts "FAIL no clock-gate condition found in $lib"
        exit 1
    }
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    read_liberty $copy
}
read_def $::env(FLOW_DEF)
set ::clock_tree_built 1
read_sdc constraints/bis_$mode.sdc
read_spef $::env(FLOW_SPEF)

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

proc on_sram {pin} {
    if {[get_property $pin is_port]} { return 0 }
    string match fake* [get_property [get_cells -of_objects $pin] ref_name]
}

proc path_class {start end} {
    set end_name [get_full_name $end]
    if {[on_sram $end]}                        { return "into SRAM" }
    if {[on_sram $start]}                      { return "from SRAM" }
    if {[string match */SI $end_name]}         { return "scan shift" }
    if {[get_property $start is_port] || [get_property $end is_port]} { return "port" }
    return "flop to flop"
}

# -----------------------------------------------------------------------------
# Worst endpoints
# -----------------------------------------------------------------------------

set side [expr {$check eq "setup" ? "max" : "min"}]
set rows {}
foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    lappend rows [list [get_property $path slack] [path_class $start $end] [get_full_name $start] [get_full_name $end]]
}
if {[llength $rows] == 0} {
    puts "FAIL no $check path in mode $mode at $corner"
    exit 1
}

# Each clock is a path group of its own, so the groups are merged here.
set rows [lrange [lsort -real -index 0 $rows] 0 $count-1]

set report [open $::env(PATH_REPORT) w]
puts $report [format "Worst %s endpoints, mode %s, corner %s (ps)" $check $mode $corner]
puts $report ""
puts $report [format "%4s  %8s  %-13s  %-58s  %s" "rank" "slack" "class" "startpoint" "endpoint"]
set rank 0
set tally {}
foreach row $rows {
    lassign $row slack class start end
    dict incr tally $class
    puts $report [format "%4d  %8.1f  %-13s  %-58s  %s" [incr rank] $slack $class $start $end]
}
puts $report ""
dict for {class number} $tally {
    puts $report [format "%-13s %4d" $class $number]
}
close $report

# The worst path in full, for the terms that take its period
report_checks -path_delay $side -group_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(PATH_REPORT).worst
puts [format "PATHS %s %s %s %d endpoints, worst %.1f ps" $check $mode $corner [llength $rows] [lindex $rows 0 0]]
