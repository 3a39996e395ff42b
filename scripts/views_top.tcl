# =============================================================================
# views_top.tcl    bis views timed inside a small top, one corner
# =============================================================================
#
# Usage: VIEW_DIR=views VIEW_CORNER=SS|FF CLK_PERIOD_PS=1000.0 FLAT_FILE=flat.txt
#        WORK_DIR=dir openroad -exit views_top.tcl
# Exits 1 on a missed budget, a port without a timed path or a read fault.

source flow/settings.tcl
source scripts/views_slack.tcl

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(WORK_DIR)
set largest_difference 5.0
set failures 0

proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

switch -- $corner {
    SS      { set libs $slow_libs }
    FF      { set libs $fast_libs }
    default { error "VIEW_CORNER must be SS or FF, not $corner" }
}

# -----------------------------------------------------------------------------
# Views and a top around them
# -----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $view_dir/bis.lef
read_liberty $view_dir/bis_$corner.lib
# The top's port drivers are the block's sign-off drivers.
read_liberty [lsearch -inline -glob $libs *INVBUF_RVT*]

set master [[ord::get_db] findMaster bis]
if {$master eq "NULL"} {
    puts "FAIL the LEF holds no macro bis"
    exit 1
}

# Each signal pin of the abstract becomes a top port of the same name.
set buses {}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    lappend lef_pins $name
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}

# The abstract and the model must carry the same pins.
set liberty_pins {}
foreach pin [get_lib_pins bis_$corner/bis/*] {
    if {![$pin is_bus]} { lappend liberty_pins [get_name $pin] }
}
foreach name $lef_pins {
    if {$name ni $liberty_pins} { fail "pin $name is in the LEF and not in bis_$corner.lib" }
}
foreach name $liberty_pins {
    if {$name ni $lef_pins} { fail "pin $name is in bis_$corner.lib and not in the LEF" }
}
puts "PINS [llength $lef_pins] in the LEF, [llength $liberty_pins] in bis_$corner.lib"

set netlist [open $work_dir/bis_top_$corner.v w]
puts $netlist "module bis_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $netlist "  [dict get $directions $name] $range$name;"
}
puts $netlist "  bis u_bis ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $netlist "endmodule"
close $netlist

read_verilog $work_dir/bis_top_$corner.v
link_design bis_top

# -----------------------------------------------------------------------------
# Top constraints from the specification's budgets
# -----------------------------------------------------------------------------

# Early and late clock arrival at the block's port reference register.
set arrival_file [open $view_dir/bis_${corner}_arrival.txt]
gets $arrival_file
while {[gets $arrival_file line] >= 0} {
    lassign $line clock mean early late
    dict set reference_early $clock $early
    dict set reference_late  $clock $late
}
close $arrival_file
foreach clock {clk ring_clk} {
    if {![dict exists $reference_late $clock]} {
        puts "FAIL no reference arrival of $clock in the views"
        exit 1
    }
}
source scripts/views_top.sdc

# A speed grade is named by its main clock in MHz.
set grade [expr {round(1.0e6 / $::env(CLK_PERIOD_PS))}]
foreach clock {clk ring_clk} {
    puts [format "CLOCK %4d MHz %s %-8s %8.1f ps, reference early %6.1f late %6.1f ps" $grade $corner $clock \
        [get_property [get_clocks $clock] period] [dict get $reference_early $clock] [dict get $reference_late $clock]]
}

# -----------------------------------------------------------------------------
# Port slacks against the flat layout
# -----------------------------------------------------------------------------

set flat {}
set flat_file [open $::env(FLAT_FILE)]
while {[gets $flat_file line] >= 0} {
    dict set flat [lrange $line 0 2] [lindex $line 3]
}
close $flat_file

set slacks [port_slacks [get_pins {u_bis/clk u_bis/ring_clk}]]
puts [format "%-5s %-6s %-5s %-3s %-6s %10s %10s %10s" Grade Corner Group Dir Check Model Flat Diff]
dict for {key slack} $slacks {
    lassign $key group direction check
    set reference [expr {[dict exists $flat $key] ? [dict get $flat $key] : ""}]
    if {$slack eq "" || $reference eq ""} {
        fail "$group $direction $check at $corner, $grade MHz has no timed path (model '$slack', flat '$reference')"
        continue
    }
    set difference [expr {$slack - $reference}]
    puts [format "%-5d %-6s %-5s %-3s %-6s %10.1f %10.1f %10.1f" $grade $corner $group $direction $check \
        $slack $reference $difference]
    foreach {source value} [list model $slack flat $reference] {
        if {$value < 0} {
            fail [format "%s %s %s at %s, %d MHz misses its budget by %.1f ps (%s)" $group $direction $check \
                $corner $grade [expr {-$value}] $source]
        }
    }
    if {abs($difference) > $largest_difference} {
        puts [format "DIFF %s %s %s at %s, %d MHz: model and flat part by %.1f ps" $group $direction $check \
            $corner $grade $difference]
    }
}

if {$failures} { exit 1 }
