# =============================================================================
# views_sdc.tcl    Hand-off SDC of bis read onto its netlist
# =============================================================================
#
# Usage: VIEW_DIR=views VIEW_SDC=views/bis_func_1000.sdc VIEW_MODE=func|shift
#        CLK_PERIOD_PS=1000.0 openroad -exit views_sdc.tcl
# Exits 1 on a missing clock, driver line or port budget.

source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)
set sdc_file $::env(VIEW_SDC)
# func_1000 or shift, as the file is named
set label    [regsub {^bis_} [file rootname [file tail $sdc_file]] {}]

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $view_dir/bis.v
link_design bis
read_spef $view_dir/bis_SS.spef
read_sdc $sdc_file

# -----------------------------------------------------------------------------
# Clocks after the tree
# -----------------------------------------------------------------------------

# The functional main clock takes the grade's period.
set periods [dict get [list func [list clk $::env(CLK_PERIOD_PS) ring_clk 10000.0] \
                            shift {clk 10000.0 ring_clk 10000.0}] $mode]
dict for {name period} $periods {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        fail "$label SDC defines no clock $name"
        continue
    }
    set read [get_property $clock period]
    if {abs($read - $period) > 0.01} {
        fail [format "%s SDC gives %s a period of %.1f ps, not %.1f" $label $name $read $period]
    }
    if {![get_property $clock is_propagated]} { fail "$label SDC leaves $name ideal" }
    puts [format "SDC %s clock %-8s %8.1f ps, propagated" $label $name $read]
}

# -----------------------------------------------------------------------------
# Port budgets and drivers as written
# -----------------------------------------------------------------------------

set source [open $sdc_file]
set text [string map {"\\\n" " "} [read $source]]
close $source

# A timing model counts a port's driving cell into every arc.
if {[regexp -line {^\s*set_driving_cell} $text]} { fail "$label SDC sets port drivers" }

set budgets [dict get {
    func  {ha 445.0 link 555.0 ring 5000.0}
    shift {ha 5000.0 link 5000.0 ring 5000.0}
} $mode]
set groups {ha {ha_*} link {link_*} ring {ring_in_* ring_out_*}}

set written {}
foreach line [split $text \n] {
    if {[regexp {^set_(?:input|output)_delay\s+([-0-9.]+)\s.*-(max|min)\s.*\[get_ports \{([^\}]+)\}\]\s*$} $line -> delay side port]} {
        dict set written $port $side $delay
    }
}

dict for {group patterns} $groups {
    set budget [dict get $budgets $group]
    set ports [get_ports -quiet $patterns]
    set wrong 0
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $written $name max] || abs([dict get $written $name max] - $budget) > 0.01 ||
            ![dict exists $written $name min] || abs([dict get $written $name min]) > 0.01} {
            fail "$label SDC gives $name no budget of $budget ps"
            incr wrong
        }
    }
    puts [format "SDC %s %-4s %3d ports at %7.1f ps, %d off" $label $group [llength $ports] $budget $wrong]
    if {![llength $ports]} { fail "$label SDC session has no $group ports" }
}

if {$failures} { exit 1 }
