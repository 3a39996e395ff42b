# =============================================================================
# hold_report.tcl    What each hold repair sees and what it adds
# =============================================================================
#
# Sourced by the stages that repair hold (cts_repair, grt, eco). Each stage
# calls hold_inputs and hold_worst ahead of its repair, hold_mark before it
# and hold_added after it. Every line starts with "HOLD <stage>", so that a
# stage log can be read for the run records with grep.

# The inputs whose budgets count from the mean register arrival.
set hold_report_inputs {ha_req_valid ha_req_data[*] ha_rsp_ready ha_rel_valid ha_rel_data[*]
                        link_snp_credit link_ack_valid link_ack_data[*]}

proc hold_line {stage text} {
    puts "HOLD [format %-10s $stage] $text"
}

# The early and late arrival of a rise at a pin or port, counted from the
# rising edge of clk, as report_arrival gives it for one corner.
proc hold_arrival {object corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $object]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 80 "no arrival from clk at [get_full_name $object] in $corner"
    }
    list $early $late
}

# The input delay as the timer applies it: the reference pin that the
# constraints chose, its arrival at each corner, and the earliest and
# latest arrival over the home-agent and link inputs.
proc hold_inputs {stage} {
    set words [at_mean_arrival clk]
    set index [lsearch $words -reference_pin]
    if {$index < 0} {
        hold_line $stage "inputs reference none: delays count from the ideal edge"
        set ref {}
    } else {
        set ref [lindex $words $index+1]
        hold_line $stage "inputs reference [get_full_name $ref]"
    }
    set ports [get_ports $::hold_report_inputs]
    foreach corner {slow fast} {
        set text ""
        if {$ref ne {}} {
            lassign [hold_arrival $ref $corner] early late
            set text [format "reference %7.1f %7.1f  " $early $late]
        }
        set earliest {}
        set latest {}
        foreach port $ports {
            lassign [hold_arrival $port $corner] early late
            if {$earliest eq {} || $early < $earliest} { set earliest $early }
            if {$latest eq {} || $late > $latest} { set latest $late }
        }
        lassign [hold_arrival [get_ports ha_rsp_ready] $corner] rsp_early rsp_late
        hold_line $stage [format "inputs %-4s %sports early %7.1f late %7.1f  ha_rsp_ready %7.1f %7.1f" \
            $corner $text $earliest $latest $rsp_early $rsp_late]
    }
}

# -----------------------------------------------------------------------------
# Classes of endpoints and of hold cells
# -----------------------------------------------------------------------------

proc hold_is_register {master} {
    $master isSequential
}

proc hold_path_class {start end} {
    set end_name [get_full_name $end]
    if {![get_property $end is_port] && [string match fake* [get_property [get_cells -of_objects $end] ref_name]]} {
        return "into SRAM"
    }
    if {[string match */SI $end_name]} { return "scan shift" }
    if {[get_property $start is_port]} { return "port input" }
    if {[get_property $end is_port]} { return "port output" }
    return "flop to flop"
}

# The worst hold path at FF of each class, and how many endpoints of it
# stand under the margin.
proc hold_worst {stage margin} {
    set worst {}
    set under {}
    foreach path [find_timing_paths -path_delay min -scene fast -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set class [hold_path_class $start $end]
        set slack [get_property $path slack]
        dict incr under $class
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
        }
    }
    if {![dict size $worst]} {
        hold_line $stage [format "before no endpoint under %.1f ps at FF" $margin]
    }
    dict for {class row} $worst {
        lassign $row slack start end
        hold_line $stage [format "before %-12s %5d under %.1f ps, worst %7.1f ps %s -> %s" \
            $class [dict get $under $class] $margin $slack $start $end]
    }
}

# Endpoints that a net reaches through logic: register data pins, SRAM
# pins and output ports. Clock nets are not followed.
proc hold_endpoints {net} {
    upvar #0 ::hold_endpoint_memo memo
    set name [$net getName]
    if {[info exists memo($name)]} { return $memo($name) }
    set memo($name) {}
    set found {}
    if {[$net getSigType] ne "CLOCK"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict set found "port [$bterm getName]" port }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                dict set found "[$inst getName]/$pin" sram
            } elseif {[hold_is_register $master]} {
                dict set found "[$inst getName]/$pin" [expr {$pin eq "SI" ? "shift" : "data"}]
            } else {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        set found [dict merge $found [hold_endpoints [$out getNet]]]
                    }
                }
            }
        }
    }
    set memo($name) $found
    return $found
}

# Whether a net's logic starts at a data input port.
proc hold_from_port {net} {
    upvar #0 ::hold_port_memo memo
    set name [$net getName]
    if {[info exists memo($name)]} { return $memo($name) }
    set memo($name) 0
    set from 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk ring_clk}} { set from 1 }
    }
    if {!$from} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [hold_is_register [$inst getMaster]]} continue
            foreach in [$inst getITerms] {
                if {[$in isInputSignal] && [$in getNet] ne "NULL" && [hold_from_port [$in getNet]]} {
                    set from 1
                    break
                }
            }
        }
    }
    set memo($name) $from
    return $from
}

proc hold_cell_class {inst} {
    set output {}
    set input {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$output eq {} || $input eq {}} { return [list "unconnected" "own branch"] }
    set ends [hold_endpoints $output]
    set kinds [lsort -unique [dict values $ends]]
    if {"sram" in $kinds} {
        set class "into SRAM"
    } elseif {$kinds eq {shift}} {
        set class "scan shift"
    } elseif {[hold_from_port $input]} {
        set class "port input"
    } elseif {"port" in $kinds} {
        set class "port output"
    } else {
        set class "flop to flop"
    }
    list $class [expr {[dict size $ends] > 1 ? "shared segment" : "own branch"}]
}

# -----------------------------------------------------------------------------
# Cells added by a repair
# -----------------------------------------------------------------------------

proc hold_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc hold_mark {} {
    set ::hold_marked {}
    foreach inst [hold_cells] { dict set ::hold_marked [$inst getName] 1 }
}

# Counts and area by class and place of the cells named hold<N> that the
# repair added since hold_mark, and of all of them.
proc hold_added {stage} {
    array unset ::hold_endpoint_memo
    array unset ::hold_port_memo
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set tally {}
    foreach inst [hold_cells] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set key [hold_cell_class $inst]
        foreach scope [list all [expr {[dict exists $::hold_marked [$inst getName]] ? "old" : "new"}]] {
            dict update tally [list $scope {*}$key] row {
                if {![info exists row]} { set row {0 0.0} }
                set row [list [expr {[lindex $row 0] + 1}] [expr {[lindex $row 1] + $area}]]
            }
        }
    }
    foreach scope {new all} {
        set count 0
        set total 0.0
        foreach key [lsort [dict keys $tally]] {
            if {[lindex $key 0] ne $scope} continue
            lassign [dict get $tally $key] number area
            incr count $number
            set total [expr {$total + $area}]
            hold_line $stage [format "cells %-3s %-12s %-14s %5d  %7.2f um2" $scope {*}[lrange $key 1 end] $number $area]
        }
        hold_line $stage [format "cells %-3s %-27s %5d  %7.2f um2" $scope total $count $total]
    }
}
