# =============================================================================
# timing_paths.tcl    Worst endpoints of one mode and corner, by class
# =============================================================================
#
# Usage: FLOW_DEF=final.def FLOW_SPEF=corner.spef PATH_MODE=func|shift
#        PATH_CORNER=SS|FF PATH_CHECK=setup|hold PATH_COUNT=N
#        PATH_REPORT=out.txt [PATH_CLASSES=classes.txt]
#        [PATH_HOLD_CELLS=cells.txt] openroad -exit timing_paths.tcl
# FLOW_SPEF=placement times a placed layout on estimated wires and ideal
# clocks, FLOW_SPEF=estimate one with its tree built on estimated wires.
# PATH_CLASSES adds the worst endpoint of each class, and for setup the hold
# cells on each of those paths (in classes.txt.cells). PATH_HOLD_CELLS, in a
# hold session, tells for each cell listed whether a hold check needs it.
# PATH_BORDERS counts the endpoints below 0 and below PATH_NEAR ps by class
# and by the units that their worst path passes, and gives the worst
# PATH_COUNT paths unit by unit. PATH_THROUGH gives the worst path through
# each pin that it lists (in out.txt.through).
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
set lib_dir [file rootname $::env(PATH_REPORT)]_libs
file mkdir $lib_dir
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
# The parasitics come first, as in the sign-off timing: the port budgets
# take the register nearest the mean arrival on the wires as read. A placed
# layout (FLOW_SPEF=placement) is timed on estimated wires and ideal clocks,
# and a layout with its tree built (FLOW_SPEF=estimate) on estimated wires
# and the propagated tree.
if {$::env(FLOW_SPEF) in {placement estimate}} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set ::clock_tree_built [expr {$::env(FLOW_SPEF) eq "estimate"}]
} else {
    read_spef $::env(FLOW_SPEF)
    set ::clock_tree_built 1
}
read_sdc constraints/bis_$mode.sdc

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

proc on_sram {pin} {
    if {[get_property $pin is_port]} { return 0 }
    string match fake* [get_property [get_cells -of_objects $pin] ref_name]
}

# A path into a way's capture register (raw_q), from the bank select or
# the SRAM read data, ends the read stage of the lookup, and is told apart
# from the other register paths.
proc path_class {start end} {
    set end_name [get_full_name $end]
    if {[on_sram $end]}                        { return "into SRAM" }
    if {[on_sram $start]}                      { return "from SRAM" }
    if {[string match */SI $end_name]}         { return "scan shift" }
    if {[get_property $start is_port] || [get_property $end is_port]} { return "port" }
    if {[string match "u_way*.${::way_capture_register}\\\[*" $end_name]} { return "way capture" }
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

# With PATH_THROUGH (a list of pins), the worst path through each pin, for
# the changed pins of a metal ECO. A pin that no path passes, such as one
# behind a tie, is written so; a pin that the layout lacks stops the run.
if {[info exists ::env(PATH_THROUGH)]} {
    set report [open $::env(PATH_REPORT).through w]
    puts $report [format "Worst %s path through each pin, mode %s, corner %s (ps)" $check $mode $corner]
    puts $report ""
    foreach name $::env(PATH_THROUGH) {
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} {
            puts "FAIL no pin $name in the layout"
            exit 1
        }
        set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $report [format "%-44s  %8s  %s" $name "no path" ""]
            continue
        }
        set path [lindex [lsort -real -index 0 [lmap p $paths {list [get_property $p slack] $p}]] 0 1]
        puts $report [format "%-44s  %8.1f  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $report
}

# With PATH_CLASSES, the worst endpoint of each class over every endpoint
if {[info exists ::env(PATH_CLASSES)]} {
    set worst {}
    set number {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set class [path_class $start $end]
        set slack [get_property $path slack]
        dict incr number $class
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
        }
    }
    set report [open $::env(PATH_CLASSES) w]
    puts $report [format "Worst %s endpoint of each class, mode %s, corner %s (ps)" $check $mode $corner]
    puts $report ""
    puts $report [format "%-13s  %9s  %8s  %-58s  %s" "class" "endpoints" "slack" "startpoint" "endpoint"]
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack start end
        puts $report [format "%-13s  %9d  %8.1f  %-58s  %s" $class [dict get $number $class] $slack $start $end]
    }

    # The hold cells (hold<N>) on each class's worst setup path, one line a
    # class, for the hold session of the same mode.
    if {$check eq "setup"} {
        set lines {}
        puts $report ""
        puts $report "Hold cells on the worst path of each class"
        foreach class [lsort [dict keys $worst]] {
            set end [lindex [dict get $worst $class] 2]
            set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
            set path [lindex [find_timing_paths -path_delay max -to $to] 0]
            if {$path eq ""} {
                puts "FAIL no setup path to $end"
                exit 1
            }
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {$pin in {"" NULL} || [get_property $pin is_port]} continue
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {[regexp {^hold\d+$} $cell] && $cell ni $cells} { lappend cells $cell }
            }
            puts $report [format "%-13s  %s" $class [expr {[llength $cells] ? [join $cells " "] : "none"}]]
            if {[llength $cells]} { lappend lines "$class|[join $cells " "]" }
        }
        set list [open $::env(PATH_CLASSES).cells w]
        puts -nonewline $list [join $lines \n]
        close $list
    }

    # At FF, how much of the hold delay on each of those paths a hold check
    # needs: the shortest path through the cells against their delay. The
    # delay above the margin could go without a hold check missing it.
    if {$check eq "hold" && [info exists ::env(PATH_HOLD_CELLS)]} {
        set list [open $::env(PATH_HOLD_CELLS) r]
        set lines [split [string trim [read $list]] \n]
        close $list
        puts $report ""
        puts $report "Hold cells on the worst setup path of each class of mode $mode, at $corner (ps)"
        puts $report [format "%-13s  %5s  %11s  %10s  %13s  %s" "class" "cells" "hold slack" "cell delay" "beyond margin" "cells"]
        foreach line $lines {
            if {$line eq ""} continue
            lassign [split $line |] class names
            set slack {}
            set delay 0.0
            foreach name $names {
                set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
                if {[llength $edge] != 1} {
                    puts "FAIL no timing arc from $name/A to $name/Y"
                    exit 1
                }
                set delay [expr {$delay + min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
                # A cell on no hold-checked path, such as one behind a reset
                # pin whose hold check is false, adds nothing to a hold check.
                set paths [find_timing_paths -path_delay min -through [get_pins $name/Y]]
                if {[llength $paths] == 0} continue
                set through [get_property [lindex $paths 0] slack]
                if {$slack eq {} || $through < $slack} { set slack $through }
            }
            if {$slack eq {}} {
                puts $report [format "%-13s  %5d  %11s  %10.1f  %13.1f  %s" $class [llength $names] "no check" $delay $delay $names]
                continue
            }
            set beyond [expr {max(0.0, min($delay, $slack - $::hold_margin))}]
            puts $report [format "%-13s  %5d  %11.1f  %10.1f  %13.1f  %s" $class [llength $names] $slack $delay $beyond $names]
        }
    }
    close $report
}

# -----------------------------------------------------------------------------
# Unit borders
# -----------------------------------------------------------------------------

# A cell's unit is the first part of its flat name, the tracker's counts
# apart, with the eight way slices taken as one. Cells that the layout
# added (repair, hold and clock buffers) belong to no unit.
proc cell_unit {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return [expr {[regexp {^_\d+_$} $name] ? "bis" : ""}]
    }
    set unit [lindex $parts 0]
    if {$unit eq "u_tracker" && [string match u_*_count [lindex $parts 1]]} {
        set unit u_tracker.[lindex $parts 1]
    }
    regsub {^u_way\d+$} $unit {u_way*} unit
    return $unit
}

# Units along a path, each with its cells and its delay
proc path_stages {path} {
    set stages {}
    set unit ""
    set cells 0
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin is_port]} {
            set here port
        } else {
            set here [cell_unit [get_full_name [get_cells -of_objects $pin]]]
        }
        if {$previous ne "" && $here ne "" && $here ne $unit} {
            if {$unit ne ""} { lappend stages [list $unit $cells $delay] }
            set unit $here
            set cells 0
            set delay 0.0
        } elseif {$previous eq "" && $here ne ""} {
            set unit $here
        }
        if {$previous ne ""} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr cells }
        set previous $arrival
    }
    if {$unit ne ""} { lappend stages [list $unit $cells $delay] }
    return $stages
}

if {[info exists ::env(PATH_BORDERS)]} {
    set near $::env(PATH_NEAR)
    set by_class {}
    set by_border {}
    set worst_rows {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $near -sort_by_slack] {
        set slack [get_property $path slack]
        set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
        set stages [path_stages $path]
        set units {}
        foreach stage $stages { lappend units [lindex $stage 0] }
        set border [join $units " > "]
        foreach {table key} [list by_class $class by_border $border] {
            if {![dict exists [set $table] $key]} { dict set $table $key {0 0 0.0} }
            lassign [dict get [set $table] $key] below_zero below_near worst
            if {$slack < 0.0} { incr below_zero }
            incr below_near
            if {$below_near == 1 || $slack < $worst} { set worst $slack }
            dict set $table $key [list $below_zero $below_near $worst]
        }
    }

    # The worst paths are listed whether or not they lie below PATH_NEAR.
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack] {
        lappend worst_rows [list [get_property $path slack] \
                                [path_class [get_property $path startpoint] [get_property $path endpoint]] \
                                [get_full_name [get_property $path startpoint]] \
                                [get_full_name [get_property $path endpoint]] [path_stages $path]]
    }
    set worst_rows [lrange [lsort -real -index 0 $worst_rows] 0 $count-1]

    set report [open $::env(PATH_BORDERS) w]
    puts $report [format "Endpoints below 0 and below %.0f ps, %s, mode %s, corner %s" $near $check $mode $corner]
    foreach {table title} {by_class "By class" by_border "By units passed"} {
        puts $report ""
        puts $report $title
        puts $report [format "%-60s  %7s  %7s  %8s" "" "< 0" "< $near" "worst"]
        if {[dict size [set $table]] == 0} { puts $report "none" }
        foreach key [lsort [dict keys [set $table]]] {
            lassign [dict get [set $table] $key] below_zero below_near worst
            puts $report [format "%-60s  %7d  %7d  %8.1f" $key $below_zero $below_near $worst]
        }
    }
    puts $report ""
    puts $report "Worst $count paths, unit by unit (cells, ps)"
    set rank 0
    foreach row $worst_rows {
        lassign $row slack class start end stages
        puts $report ""
        puts $report [format "%2d  %8.1f  %-13s  %s -> %s" [incr rank] $slack $class $start $end]
        foreach stage $stages {
            puts $report [format "      %-40s  %4d  %7.1f" {*}$stage]
        }
    }
    close $report
}

# The worst path in full, for the terms that take its period
report_checks -path_delay $side -group_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(PATH_REPORT).worst
puts [format "PATHS %s %s %s %d endpoints, worst %.1f ps" $check $mode $corner [llength $rows] [lindex $rows 0 0]]
