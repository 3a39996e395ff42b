# =============================================================================
# synth.tcl    gatesyn synthesis of bis at the SS corner
# =============================================================================
#
# Usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST THREADS [TRACKER_ENTRIES]
# Run from the repository root. Without TRACKER_ENTRIES the RTL default holds.
# SYNTH_BORDERS names the border times of an earlier run (borders.txt), as an
# ECO's synthesis of patched RTL takes them from its base.

lassign $argv out_dir file_list threads tracker_entries
set platform $::env(PLATFORM_DIR)
set libs     $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first library sets the units (ps, fF). RVT is read only for the clock
# gate and the tie cells of the RTL's wrappers and for the port drivers of
# the constraints.
foreach vt {LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $libs/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeregfile_64x64.lib

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------

# Flops must have a scan twin (DFFHQN to SDFH), so the Q-output and
# falling-edge flops are barred. Scan flops and clock gates come only from
# the layout's swap and from the RTL's wrappers. FAx1 is barred because its
# sum output, used in the SEC-DED parity trees, took 250 ps at SS.
set dont_use {
    *x1p*_ASAP7*  *xp*_ASAP7*
    *_ASAP7_75t_R
    DFFHQx4_*     DFFLQ*        DHL*  DLL*
    SDF*          ICG*
    FAx1_*        HAxp5_*
}
set_dont_use $dont_use
unset_dont_use ICGx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers stay as the RTL names them, so the sign-off structure check and
# the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {![file exists $line]} { set line [file join [file dirname $file_list] $line] }
    lappend sources $line
}
close $list

set parameters {}
if {$tracker_entries ne ""} { lappend parameters -G TRACKER_ENTRIES=$tracker_entries }
read_slang -top bis {*}$parameters {*}$sources

# Each unit of the plan is built once, inside its own ports, so that an edit
# of one unit leaves the cells of every other unit as they were. The
# netlist is written flat, with the names of a flat build. The top keeps
# only the reset gating of its handshake outputs.
set units {
    bis_ingress      bis_release_walker  bis_issue        bis_tracker
    bis_replay_queue bis_dir_write       bis_way_slice    bis_decide
    bis_response     bis_snoop_queue     bis_ack_ingress  bis_ring_node
    bis_config       bis_reset_sync      bis_entry_count
}
set_keep_hierarchy -ports {*}$units
link_design bis

read_sdc -read_dir /opt/signoff constraints/bis_flow.sdc

# The metal revision's tie cells and their nets into the read multiplexer
# stay as written, so that a revision is a change of metal alone.
set_dont_touch [get_cells -hierarchical {*u_revision.g_bit*}]
set_dont_touch [get_nets {u_config/revision*}]

# The reset synchronizers' test bypass keeps the cells of the RTL.
set_dont_touch [get_cells -hierarchical {*u_pin_term *u_stage_term *u_bypass}]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set borders {}
if {[info exists ::env(SYNTH_BORDERS)]} {
    set borders [list -borders $::env(SYNTH_BORDERS)]
}

set_thread_count $threads
synthesize -effort medium -stages $out_dir/stages {*}$borders

write_netlist -flat -paths $out_dir/bis.v
write_netlist          $out_dir/bis_units.v
report_borders         > $out_dir/borders.txt
report_cell_usage      > $out_dir/cells.rpt
report_design_area     > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns             > $out_dir/wns.rpt
