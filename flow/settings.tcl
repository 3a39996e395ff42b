# =============================================================================
# settings.tcl    Flow settings of bis, by stage
# =============================================================================

set platform_dir $::env(PLATFORM_DIR)

# Steps that only the router's own commands can do stand in hook files.
proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs  [list $platform_dir/lef/fakeram_256x64.lef \
                      $platform_dir/lef/fakeregfile_64x64.lef]

set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x64.lib
lappend slow_libs $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# The SRAM views are typical only, so the fast corner reads the same ones.
set fast_libs [string map {_SS_ _FF_} $slow_libs]

# The platform bars the narrow (xp) cells for congestion. RVT is read only
# for the RTL's clock gate and revision ties and the port drivers of the
# constraints, and
# FAx1 stays barred as in synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQ* ICG* SDF* FAx1_*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set site_name          asap7sc7p5t
set core_utilization   0.54
set core_margin        2.16

set sram_band_height   42.0
set way_channel_width  7.56
set dir_sram_master    fakeram_256x64
set queue_sram_master  fakeregfile_64x64

# Each part has its own outline and SRAM arrangement. The strip is the 4:1
# part, the default, and 2to1 is the derivative in the 264 x 132 um slot.
set outline [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "strip"}]
switch $outline {
    strip {
        set core_aspect        4.0
        # Empty sizes the core from the netlist; {width height} in um freezes
        # it. The outline was frozen with the RTL of release 1.0.
        set core_size          {362.016 90.72}
        set die_size           {}
        set sram_arrangement   band
        set south_band_height  12.96
        set north_band_min     30.0
        set spine_width        10.26
        set queue_sram_offset  54.0
        set pins_file          flow/pins_frozen.txt
        set limits_file        signoff/bis.limits.toml
        set clock_cluster_args {}
    }
    2to1 {
        set core_aspect        2.0
        # The slot fixes the die. The core is centred in it, with its width
        # cut to 54% starting utilization and every row of the height used.
        set core_size          {258.66 127.44}
        set die_size           {264.0 132.0}
        # Two rows of four way pairs, ways 0 to 3 in the west block and 4 to
        # 7 in the east, with the pipeline in the 68 um column between them. The
        # rows stand 20 M4 tracks apart, because abutted SRAMs put their M4
        # supply and pin shapes closer than the spacing rule allows. The
        # arrangement trial sets the spine, the row gap and the queue offset
        # of the other arrangement judged, two bands with the pipeline
        # between the rows, through FLOW_SRAM_GRID.
        set sram_arrangement   grid
        set south_band_height  12.96
        set north_band_min     12.0
        # A channel runs the height of both rows and holds the capture logic
        # of two ways. At the strip's 7.56 um it left no room for their
        # clock buffers, which the tree builder then placed outside the
        # blocks, so the channels are 10.8 um wide.
        set way_channel_width  10.8
        set spine_width        68.04
        set row_gap            0.96
        set queue_sram_offset  42.0
        if {[info exists ::env(FLOW_SRAM_GRID)]} {
            lassign $::env(FLOW_SRAM_GRID) spine_width row_gap queue_sram_offset
        }
        set pins_file          flow/pins_2to1.txt
        set limits_file        signoff/bis_2to1.limits.toml
        set clock_cluster_args {-sink_clustering_enable -sink_clustering_max_diameter 30}
    }
    default {
        error "unknown outline $outline"
    }
}
# An empty FLOW_PINS_FILE places the pins by sides, to plan them.
if {[info exists ::env(FLOW_PINS_FILE)]} {
    set pins_file $::env(FLOW_PINS_FILE)
}

set macro_halo         0.54
set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set north_pin_span       150.0
set south_pin_span       100.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# The rails reach the mesh through single-cut stacks at each M5 strap. At a
# 10.8 um pitch the router's static estimate read 5.8% of drop in the dense
# middle of the strip, so M5 and M6 stand twice as dense and twice as wide
# and M7 twice as dense (1.9%).
set pdn_m5 {width 0.216 spacing 0.072 pitch 5.4  offset 2.7}
set pdn_m6 {width 0.544 spacing 0.096 pitch 5.4  offset 2.7}
set pdn_m7 {width 0.544 spacing 0.128 pitch 10.8 offset 5.4}
set pdn_m8 {width 1.6   spacing 1.0   pitch 10.8 offset 2.7}
set pdn_m9 {width 1.6   spacing 1.0   pitch 10.8 offset 2.7}
set pdn_sram_m5 {width 0.12 spacing 0.072 pitch 2.4 offset 0.6}
set pdn_sram_halo 0.2

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains_main 8
set scan_chains_ring 1
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Chains are restitched after the tree in tiles of this size (um).
set scan_tile        16.2
# Holds each scan_out low while test_mode is low
set scan_out_gate    AND2x2_ASAP7_75t_L
# Synchronizer flops stay out of the chains.
set scan_exclude {*_sync.* *u_reset_sync_*}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# One group: kind, master and count. The tie-low cells hold every spare
# input, and the tie-high cell is left open for a metal-only change.
set spare_group {
    inv        INVx2_ASAP7_75t_L     4
    buf        BUFx4f_ASAP7_75t_L    1
    buf_strong BUFx12f_ASAP7_75t_L   1
    nand2      NAND2x1_ASAP7_75t_L   2
    nor2       NOR2x1_ASAP7_75t_L    2
    nand3      NAND3x1_ASAP7_75t_L   1
    nor3       NOR3x1_ASAP7_75t_L    1
    aoi21      AOI21x1_ASAP7_75t_L   1
    oai21      OAI21x1_ASAP7_75t_L   1
    aoi22      AOI22x1_ASAP7_75t_L   1
    oai22      OAI22x1_ASAP7_75t_L   1
    xor2       XOR2x2_ASAP7_75t_L    1
    xnor2      XNOR2x2_ASAP7_75t_L   1
    dff        DFFHQNx1_ASAP7_75t_L  2
    tiehi      TIEHIx1_ASAP7_75t_L   1
    tielo      TIELOx1_ASAP7_75t_L   2
}
# Groups stand this far apart along the north and south bands, in two rows
# in the north band and one in the south band, and one in each gap of the
# SRAM band. A group's cells fill rows of this width about its centre.
set spare_pitch         24.0
set spare_rows_north    2
set spare_rows_band     [expr {$sram_arrangement eq "band" ? 1 : 2}]
set spare_group_width   4.32
set spare_max_distance  40.0
set spare_area_pct      {1.5 3.0}

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.62
set way_capture_register raw_q
set way_region_type      INCLUSIVE
set threads         8

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_root_cell    BUFx24_ASAP7_75t_L
set clock_sram_cell    BUFx16f_ASAP7_75t_L
set clock_sram_sizes   {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_tree_cells   {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer   M5
set clock_max_skew     30.0
# The libraries alone let the builder drive registers at 70 ps of slew
# through trees up to nine levels deep. A 40 ps aim keeps six to seven
# levels and about 290 ps of insertion at SS.
set clock_max_slew     40.0
# The SRAM clock pins lead the mean flop arrival by this much at SS. The
# routed tree is trimmed until no leaf comes more than 26 ps after the mean,
# and the last reroute moves each end by up to 4 ps, which left the skew
# over flops and SRAM pins at 70.0 ps with a 37 ps lead. 35 ps keeps it
# near 64 ps.
set sram_clock_lead    35.0
set sram_attach_radius 30.0
set sram_lead_window   5.0
set sram_routed_window 3.0
# Routed leaves later than this after the mean flop arrival are sped up.
set clock_late_limit   26.0
# Hold is repaired past zero, because the block reads a few ps worse in a
# flat timing of the chip, and the flow's two-corner estimate reads about
# 1 ps better than the sign-off extraction.
set hold_margin        12.0
# The delay cells fall under the platform's bar on narrow cells. Hold repair
# alone may use them, since a plain buffer gives about 8 ps at FF.
set hold_cells         {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Hold is repaired first where the setup slack stays above this, so that
# the delay goes on the branch of the short path and not on a segment that
# a long path shares; a second pass without it repairs what is left.
set hold_setup_margin  100.0
# Options of the hold repair beyond its margin, which the router's hook
# for hold repair sets; none by default.
set hold_repair_args   {}
flow_hook hold_repair

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

set min_routing_layer  M2
set max_routing_layer  M7
set route_adjustment   0.25
# Routed endpoints under these slacks are repaired by the ECO stage.
set eco_setup_margin   10.0
set eco_hold_margin    12.0
# Each threshold flavour has its own implant, so each gets its own fillers.
# Decap cells take the wide gaps, as in the platform's flow, which keeps the
# instance count down.
set fill_cells         {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
