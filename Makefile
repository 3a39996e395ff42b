# =============================================================================
# Makefile    Build and check targets of bis
# =============================================================================

include tools/tools.mk

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
.DELETE_ON_ERROR:

FLOW            ?= build/flow
# Revision 0's layout folder, and revision 1's ECO and layout folder
REV0_FLOW       := build/flow
REV1_ECO        := build/eco/rev1
REV1_FLOW       := build/rev1
# The 2:1 derivative: its layout folder, and the patched copy of the RTL and
# bench that it is built and judged from
PART_FLOW       := build/2to1
PART_SOURCE     := $(PART_FLOW)/source
PART_PATCH      := parts/2to1/rtl.patch
PART_TB_PATCH   := parts/2to1/tb.patch
ifeq ($(FLOW),$(PART_FLOW))
export FLOW_OUTLINE := 2to1
SYNTH_PATCH     := $(PART_PATCH)
endif
SYNTH_DIR       := $(FLOW)/synth
REPORTS         := $(FLOW)/reports

SIGNOFF_CONFIG  ?= signoff/bis.toml

# The layout's target period in ps, the faster grade's. Each grade's sign-off
# configuration sets its own for the constraints.
CLK_PERIOD_PS   ?= 1000.0
export CLK_PERIOD_PS

# Empty keeps the RTL default of the tracker size.
TRACKER_ENTRIES ?=

RTL_FILES       := $(shell sed -e 's://.*::' -e 's:\#.*::' rtl/files.f 2>/dev/null | awk 'NF {print $$1}' | \
                     while read f; do if [ -f "$$f" ]; then echo "$$f"; else echo "rtl/$$f"; fi; done)
SDC_FILES       := $(wildcard constraints/*.sdc)
# Scripts that every stage reads, and those of floorplan and placement
FLOW_COMMON     := flow/settings.tcl flow/load.tcl
FLOORPLAN_TCL   := flow/floorplan.tcl flow/macro_place.tcl flow/pin_place.tcl flow/pins_frozen.txt flow/pins_2to1.txt \
                   flow/tapcell.tcl \
                   flow/pdn.tcl flow/scan_swap.tcl
PLACE_TCL       := flow/place.tcl flow/way_regions.tcl flow/scan_stitch.tcl flow/spare_cells.tcl
# Scripts of the stages that repair hold
HOLD_TCL        := flow/hold_report.tcl $(wildcard $(FLOW_HOOKS)/hold_repair.tcl)

.PHONY: synth floorplan place cts cts-repair grt route antenna fill final gds eco report check-floorplan \
        check-floorplan-faults equivalence early ci-flow image clean-flow clock-report layout-figures \
        check-scripts-faults image-routed

# -----------------------------------------------------------------------------
# Design files
# -----------------------------------------------------------------------------

# Design files of a patched copy of the RTL and bench in folder $(1), at the
# 900 and the 1,000 MHz grade
define design_copy
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/rtl/" + f.split("/")[-1] for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/tb/" + f.split("/")[-1] for f in d["bench"]["files"]]; \
	  d["model"] = sys.argv[1] + "/tb/" + d["model"].split("/")[-1]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2); \
	  clock = next(c for c in d["clocks"] if c["port"] == "clk"); \
	  clock["period_ns"] = clock["target_ns"] = 1.0; \
	  json.dump(d, open(sys.argv[1] + "/design_1000.json", "w"), indent=2)' $(1)
endef

# The derivative's RTL and bench: copies of rtl/ and tb/ with its patches
.PHONY: part-source
part-source: $(PART_SOURCE)/design.json

$(PART_SOURCE)/design.json: $(PART_PATCH) $(PART_TB_PATCH) rtl/files.f $(RTL_FILES) $(wildcard tb/*.sv) design.json
	rm -rf $(PART_SOURCE) && mkdir -p $(PART_SOURCE)/rtl $(PART_SOURCE)/tb
	cp $(RTL_FILES) $(PART_SOURCE)/rtl/
	cp tb/*.sv $(PART_SOURCE)/tb/
	patch -p1 -d $(PART_SOURCE) < $(PART_PATCH)
	patch -p1 -d $(PART_SOURCE) < $(PART_TB_PATCH)
	for f in $(RTL_FILES); do echo $(PART_SOURCE)/rtl/$$(basename $$f); done > $(PART_SOURCE)/rtl/files.f
	$(call design_copy,$(PART_SOURCE))

# -----------------------------------------------------------------------------
# Design file of the 1,000 MHz grade
# -----------------------------------------------------------------------------

# The project's design file with the main clock at the grade's period, for
# the bench and the power workload of signoff/bis_1000.toml
GRADE_DESIGN := build/grade_1000/design.json

$(GRADE_DESIGN): design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  clock = next(c for c in d["clocks"] if c["port"] == "clk"); \
	  clock["period_ns"] = clock["target_ns"] = 1.0; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

# The fakeram views ship no layout, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY := fake.*
GDS_LEFS         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                   $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS        = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Revision 1 takes its layout from the metal ECO, so its layout folder has
# no flow stages.
ifneq ($(FLOW),$(REV1_FLOW))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/bis.v

# Synthesis and the equivalence reference read one copy of the RTL, taken
# at the start, so that edits during a run cannot part them.
$(SYNTH_DIR)/bis.v: rtl/files.f $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SYNTH_PATCH)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(if $(SYNTH_PATCH),patch -p1 -d $(SYNTH_DIR) < $(SYNTH_PATCH))
	for f in $(RTL_FILES); do echo $(SYNTH_DIR)/rtl/$$(basename $$f); done > $(SYNTH_DIR)/rtl/files.f
	$(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_DIR)/rtl/files.f $(THREADS) $(TRACKER_ENTRIES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	! grep -E '$(SYNTH_SDC_MISS)' $(SYNTH_DIR)/synth.log

# Border times and the hierarchical netlist come with the flat one.
$(SYNTH_DIR)/borders.txt $(SYNTH_DIR)/bis_units.v: $(SYNTH_DIR)/bis.v
	test -s $@

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------

floorplan: $(FLOW)/2_floorplan.def

$(FLOW)/2_floorplan.def: $(SYNTH_DIR)/bis.v $(FLOW_COMMON) $(FLOORPLAN_TCL) $(SDC_FILES)
	FLOW_NETLIST=$< FLOW_SDC=constraints/bis_flow.sdc FLOW_OUT=$(FLOW) \
	  $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW)/2_floorplan.log
	! grep -E '$(PNR_SDC_MISS)' $(FLOW)/2_floorplan.log

place: $(FLOW)/3_place.def

$(FLOW)/3_place.def: $(FLOW)/2_floorplan.def $(PLACE_TCL)
	FLOW_DB=$(FLOW)/2_floorplan.odb FLOW_SDC=constraints/bis_flow.sdc FLOW_OUT=$(FLOW) \
	  $(PNR_RUN) flow/place.tcl 2>&1 | tee $(FLOW)/3_place.log
	! grep -E '$(PNR_SDC_MISS)' $(FLOW)/3_place.log

# -----------------------------------------------------------------------------
# Clock tree to GDS
# -----------------------------------------------------------------------------

# Stages after placement time the slow and the fast corner together, and
# from the repair on, the port budgets follow the built tree.
ROUTE_RUN = FLOW_CORNERS=1 FLOW_SDC=constraints/bis_flow.sdc FLOW_OUT=$(FLOW)
TREE_RUN  = $(ROUTE_RUN) FLOW_TREE_BUILT=1

define pnr_stage
	$(1) FLOW_DB=$(2) $(PNR_RUN) $(3) 2>&1 | tee $(4)
	! grep -E '$(PNR_SDC_MISS)' $(4)
endef

cts: $(FLOW)/4_1_cts.def
cts-repair: $(FLOW)/4_cts.def
grt: $(FLOW)/5_1_grt.def
route: $(FLOW)/5_2_route.def
antenna: $(FLOW)/5_3_antenna.def
fill: $(FLOW)/6_1_fill.def
final: $(FLOW)/6_final.def
gds: $(FLOW)/6_final.gds

$(FLOW)/4_1_cts.def: $(FLOW)/3_place.def flow/cts.tcl flow/clock_sram.tcl flow/sram_lead.tcl flow/scan_reorder.tcl
	$(call pnr_stage,$(ROUTE_RUN),$(FLOW)/3_place.odb,flow/cts.tcl,$(FLOW)/4_1_cts.log)

$(FLOW)/4_cts.def: $(FLOW)/4_1_cts.def flow/cts_repair.tcl $(HOLD_TCL)
	$(call pnr_stage,$(TREE_RUN),$(FLOW)/4_1_cts.odb,flow/cts_repair.tcl,$(FLOW)/4_cts.log)

$(FLOW)/5_1_grt.def: $(FLOW)/4_cts.def flow/grt.tcl flow/sram_lead.tcl $(HOLD_TCL)
	$(call pnr_stage,$(TREE_RUN),$(FLOW)/4_cts.odb,flow/grt.tcl,$(FLOW)/5_1_grt.log)

$(FLOW)/5_2_route.def: $(FLOW)/5_1_grt.def flow/droute.tcl
	$(call pnr_stage,$(TREE_RUN),$(FLOW)/5_1_grt.odb,flow/droute.tcl,$(FLOW)/5_2_route.log)

$(FLOW)/5_3_antenna.def: $(FLOW)/5_2_route.def flow/antenna.tcl
	$(call pnr_stage,$(TREE_RUN),$(FLOW)/5_2_route.odb,flow/antenna.tcl,$(FLOW)/5_3_antenna.log)

$(FLOW)/6_1_fill.def: $(FLOW)/5_3_antenna.def flow/fill.tcl
	$(call pnr_stage,$(TREE_RUN),$(FLOW)/5_3_antenna.odb,flow/fill.tcl,$(FLOW)/6_1_fill.log)

# The ECO stage runs on every build and changes nothing on a clean layout.
$(FLOW)/6_2_eco.def: $(FLOW)/6_1_fill.def flow/eco.tcl flow/clock_trim.tcl flow/sram_lead.tcl $(HOLD_TCL)
	$(call pnr_stage,$(TREE_RUN),$(FLOW)/6_1_fill.odb,flow/eco.tcl,$(FLOW)/6_2_eco.log)

eco: $(FLOW)/6_2_eco.def

$(FLOW)/6_final.def: $(FLOW)/6_2_eco.def flow/final.tcl
	$(call pnr_stage,$(TREE_RUN),$(FLOW)/6_2_eco.odb,flow/final.tcl,$(FLOW)/6_final.log)

$(FLOW)/6_final.gds: $(FLOW)/6_final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ bis "$(GDS_LEFS)" "$(GDS_CELLS)" '$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(FLOW)/6_final_gds.log

else

# The ECO's results under the names of a routed layout, so that the
# layout's checks and views serve both revisions
$(FLOW)/6_final.def: $(REV1_ECO)/eco.gds
	rm -rf $(FLOW) && mkdir -p $(FLOW)
	cp -r $(REV1_ECO)/synth $(SYNTH_DIR)
	for ext in odb v spef gds; do cp $(REV1_ECO)/eco.$$ext $(FLOW)/6_final.$$ext; done
	cp $(REV0_FLOW)/3_place_spares.txt $(FLOW)/
	cp $(REV1_ECO)/eco.def $@

$(FLOW)/6_final.gds $(FLOW)/6_final.v $(FLOW)/6_final.spef $(SYNTH_DIR)/bis.v: $(FLOW)/6_final.def
	test -s $@

endif


# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

VIEWS         := $(FLOW)/views
READBACK      := $(FLOW)/views_readback
VIEW_SESSIONS := SS:func FF:func SS:shift
# Main periods of the speed grades (ps), 1,000 and 900 MHz. The layout's own
# grade writes the timing models, since the period changes none of them, and
# every grade gets its functional SDC.
VIEW_PERIODS  := 1000.0 1111.0
VIEW_SCRIPTS  := scripts/views_readback.sh scripts/views_pins.tcl scripts/views_sdc.tcl scripts/views_flat.tcl \
                 scripts/views_top.tcl scripts/views_top.sdc scripts/views_slack.tcl

.PHONY: views views-readback views-readback-faults views-record
views: $(VIEWS)/bis.gds

# One corner a session, so that no view takes another corner's delays. SS
# writes the LEF and the SDC files. The set is built aside and moved into
# place whole. The kit has a single set of extraction rules, so the clock
# report takes the SS extraction for both corners.
#
# The reference arrivals are measured in OpenROAD, whose session runs the
# sign-off procedure that picks the reference register. The router's stand-in
# for it picked another register within 0.1 ps of the mean arrival, whose
# early arrival at SS came 3.0 ps before the one that sign-off counts from.
$(VIEWS)/bis.gds: $(FLOW)/6_final.gds $(FLOW)/6_final.def $(FLOW)/6_final.v flow/views.tcl flow/settings.tcl \
                  $(SDC_FILES) scripts/views_arrival.tcl scripts/clock_report.sh scripts/clock_report.tcl
	[[ " $(VIEW_PERIODS) " == *" $(CLK_PERIOD_PS) "* ]] || \
	  { echo "FAIL CLK_PERIOD_PS $(CLK_PERIOD_PS) is none of the grades $(VIEW_PERIODS)"; exit 1; }
	rm -rf $(VIEWS) $(VIEWS).part && mkdir -p $(VIEWS).part
	for view in $(VIEW_SESSIONS); do \
	  log=$(VIEWS).part/$${view/:/_}.log; \
	  VIEW_CORNER=$${view%:*} VIEW_MODE=$${view#*:} VIEW_DIR=$(VIEWS).part FLOW_DB=$(FLOW)/6_final.odb \
	    $(PNR_RUN) flow/views.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  ! grep -E '$(PNR_SDC_MISS)' $$log || exit 1; \
	done
	for period in $(filter-out $(CLK_PERIOD_PS),$(VIEW_PERIODS)); do \
	  log=$(VIEWS).part/SS_func_$$period.log; \
	  CLK_PERIOD_PS=$$period VIEW_SDC_ONLY=1 VIEW_CORNER=SS VIEW_MODE=func VIEW_DIR=$(VIEWS).part \
	    FLOW_DB=$(FLOW)/6_final.odb $(PNR_RUN) flow/views.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  ! grep -E '$(PNR_SDC_MISS)' $$log || exit 1; \
	done
	for corner in SS FF; do \
	  log=$(VIEWS).part/$${corner}_arrival.log; \
	  FLOW_DEF=$(FLOW)/6_final.def VIEW_SPEF=$(VIEWS).part/bis_$$corner.spef VIEW_CORNER=$$corner \
	    ARRIVAL_FILE=$(VIEWS).part/bis_$${corner}_arrival.txt \
	    openroad -threads $(THREADS) -exit -no_init -no_splash scripts/views_arrival.tcl > $$log 2>&1 || \
	    { tail -5 $$log; exit 1; }; \
	  ! grep -E '$(PNR_SDC_MISS)' $$log || exit 1; \
	done
	scripts/clock_report.sh $(FLOW)/6_final.def $(VIEWS).part/bis_SS.spef $(VIEWS).part/bis_clock.txt
	cp $(FLOW)/6_final.v $(VIEWS).part/bis.v
	cp $(FLOW)/6_final.gds $(VIEWS).part/bis.gds
	mv $(VIEWS).part $(VIEWS)

# Pins, outline, SDC and port timing of the views at every grade, read as a
# top would.
views-readback: $(READBACK)/readback.txt

$(READBACK)/readback.txt: $(VIEWS)/bis.gds $(FLOW)/6_final.def $(VIEW_SCRIPTS)
	mkdir -p $(READBACK)
	SDC_MISS='$(PNR_SDC_MISS)' THREADS=$(THREADS) VIEW_PERIODS='$(VIEW_PERIODS)' \
	  scripts/views_readback.sh $(VIEWS) $(FLOW)/6_final.def $(READBACK) | tee $@.part
	mv $@.part $@

# The read-back must reject views whose abstract has a pin on the wrong
# edge or whose arrivals name another reference register than sign-off's,
# the pin check an outline off the frozen die, and the SDC check the
# functional SDC of another grade.
views-readback-faults: $(VIEWS)/bis.gds $(FLOW)/6_final.def $(VIEW_SCRIPTS) tests/cases/views_lef_faults.tcl
	rm -rf $(READBACK)/faults && mkdir -p $(READBACK)/faults/views
	tclsh tests/cases/views_lef_faults.tcl $(VIEWS)/bis.lef $(VIEWS)/bis_SS_arrival.txt $(READBACK)/faults
	for view in $(VIEWS)/*; do ln -s $$(realpath $$view) $(READBACK)/faults/views/; done
	ln -sf $$(realpath $(READBACK)/faults/bis_pin_south.lef) $(READBACK)/faults/views/bis.lef
	ln -sf $$(realpath $(READBACK)/faults/bis_SS_arrival.txt) $(READBACK)/faults/views/bis_SS_arrival.txt
	! SDC_MISS='$(PNR_SDC_MISS)' THREADS=$(THREADS) VIEW_PERIODS='$(VIEW_PERIODS)' scripts/views_readback.sh \
	  $(READBACK)/faults/views $(FLOW)/6_final.def $(READBACK)/faults/work > $(READBACK)/faults/readback.log 2>&1
	grep -q "^FAIL pin ha_req_valid is on the south edge, not north" $(READBACK)/faults/readback.log
	grep -q "^FAIL SS arrivals name .* as reference register of clk, sign-off .*" $(READBACK)/faults/readback.log
	grep -q "^READBACK FAIL" $(READBACK)/faults/readback.log
	! VIEW_LEF=$(READBACK)/faults/bis_outline.lef openroad -exit -no_init -no_splash scripts/views_pins.tcl \
	  > $(READBACK)/faults/outline.log 2>&1
	grep -q "^FAIL outline .* is not the frozen die" $(READBACK)/faults/outline.log
	! VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEWS)/bis_func_900.sdc VIEW_MODE=func CLK_PERIOD_PS=1000.0 \
	  openroad -exit -no_init -no_splash scripts/views_sdc.tcl > $(READBACK)/faults/sdc_grade.log 2>&1
	grep -q "^FAIL func_900 SDC gives clk a period of 1111.0 ps, not 1000.0" $(READBACK)/faults/sdc_grade.log

# Excerpt for the run record. The build keeps a copy of the RTL that it
# synthesized, which must equal that of BUILD_COMMIT.
BUILD_COMMIT ?= $(shell git rev-parse --short HEAD)

views-record: $(READBACK)/readback.txt
	for file in $(SYNTH_DIR)/rtl/*.sv; do \
	  git show $(BUILD_COMMIT):rtl/$$(basename $$file) | cmp -s - $$file || \
	    { echo "FAIL $$file differs from commit $(BUILD_COMMIT)"; exit 1; }; \
	done
	{ echo "Written by make views-record from the views of the build of commit $(BUILD_COMMIT)."; \
	  echo; cat $<; } > runs/08_views_readback.txt

# -----------------------------------------------------------------------------
# Own measurements of the routed layout
# -----------------------------------------------------------------------------

# Insertion and skew at SS and FF, and the hand-off clock report.
clock-report: $(FLOW)/6_final.def
	mkdir -p $(REPORTS)
	scripts/clock_report.sh $< $(FLOW)/6_final.spef $(REPORTS)/clock_report.txt

# Reset release windows at the pins against the interface specification's
.PHONY: reset-window
reset-window: $(FLOW)/6_final.def
	mkdir -p $(REPORTS)
	status=0; \
	for corner in SS FF; do \
	  FLOW_DEF=$< FLOW_SPEF=$(FLOW)/6_final.spef WINDOW_CORNER=$$corner \
	    openroad -exit -no_init -no_splash scripts/reset_window.tcl > $(REPORTS)/reset_window_$$corner.log 2>&1 || status=1; \
	  grep -q '^WINDOW' $(REPORTS)/reset_window_$$corner.log || status=1; \
	done; \
	grep -h '^\(WINDOW\|FAIL\)' $(REPORTS)/reset_window_SS.log $(REPORTS)/reset_window_FF.log | tee $(REPORTS)/reset_window.txt; \
	exit $$status

# Revision 1's change list puts some spares to use.
REV1_SPARES := $(sort $(shell awk '$$1 == "connect" && $$2 ~ /^spare_/ {sub("/.*", "", $$2); print $$2}' eco/rev1/changes.txt))
SPARE_USED   = $(if $(filter $(REV1_FLOW),$(FLOW)),$(REV1_SPARES))

layout-figures: $(FLOW)/6_final.def
	mkdir -p $(REPORTS)
	for script in hold_buffers vt_share utilization; do \
	  FLOW_DEF=$< openroad -exit -no_init -no_splash scripts/$$script.tcl 2>&1 | tee $(REPORTS)/$$script.log || exit 1; \
	done
	SPARE_USED="$(SPARE_USED)" FLOW_DEF=$< SPARE_RECORD=$(FLOW)/3_place_spares.txt \
	  openroad -exit -no_init -no_splash scripts/spare_cells.tcl 2>&1 | tee $(REPORTS)/spare_cells.log

# Each measurement must reject a layout that breaks its limit.
check-scripts-faults: $(FLOW)/6_final.def
	mkdir -p $(REPORTS)
	FLOW_DEF=$< FAULT_DIR=$(FLOW)/faults openroad -exit -no_init -no_splash tests/cases/layout_faults.tcl
	! FLOW_DEF=$(FLOW)/faults/hold.def openroad -exit -no_init -no_splash scripts/hold_buffers.tcl \
	  > $(REPORTS)/hold_buffers_faults.log 2>&1
	grep -q "FAIL hold buffers take" $(REPORTS)/hold_buffers_faults.log
	! FLOW_DEF=$(FLOW)/faults/slvt.def openroad -exit -no_init -no_splash scripts/vt_share.tcl \
	  > $(REPORTS)/vt_share_faults.log 2>&1
	grep -q "FAIL SLVT is" $(REPORTS)/vt_share_faults.log
	! FLOW_DEF=$(FLOW)/faults/rows.def openroad -exit -no_init -no_splash scripts/utilization.tcl \
	  > $(REPORTS)/utilization_faults.log 2>&1
	grep -q "has no core rows" $(REPORTS)/utilization_faults.log
	! scripts/clock_report.sh $(FLOW)/faults/sram_clock.def $(FLOW)/6_final.spef $(REPORTS)/clock_report_faults.txt \
	  > $(REPORTS)/clock_report_faults.log 2>&1
	grep -q "FAIL SRAM pin .* has no clock arrival" $(REPORTS)/clock_report_faults.log
	! FLOW_DEF=$(FLOW)/faults/spare_missing.def SPARE_RECORD=$(FLOW)/3_place_spares.txt \
	  openroad -exit -no_init -no_splash scripts/spare_cells.tcl > $(REPORTS)/spare_missing_faults.log 2>&1
	grep -q "FAIL spare spare_g.* is missing" $(REPORTS)/spare_missing_faults.log
	! FLOW_DEF=$(FLOW)/faults/spare_floating.def SPARE_RECORD=$(FLOW)/3_place_spares.txt \
	  openroad -exit -no_init -no_splash scripts/spare_cells.tcl > $(REPORTS)/spare_floating_faults.log 2>&1
	grep -q "FAIL spare input .* is floating" $(REPORTS)/spare_floating_faults.log
	! SPARE_USED=spare_g99_inv_0 FLOW_DEF=$< SPARE_RECORD=$(FLOW)/3_place_spares.txt \
	  openroad -exit -no_init -no_splash scripts/spare_cells.tcl > $(REPORTS)/spare_used_faults.log 2>&1
	grep -q "FAIL used spare spare_g99_inv_0 is not in" $(REPORTS)/spare_used_faults.log
	! FLOW_DEF=$(FLOW)/faults/reset_slow.def FLOW_SPEF=$(FLOW)/6_final.spef WINDOW_CORNER=SS \
	  openroad -exit -no_init -no_splash scripts/reset_window.tcl > $(REPORTS)/reset_window_faults.log 2>&1
	grep -q "^FAIL ring_rst_n window at SS" $(REPORTS)/reset_window_faults.log

# -----------------------------------------------------------------------------
# Placed timing, one report folder a mode
# -----------------------------------------------------------------------------

report: $(REPORTS)/func/timing.log $(REPORTS)/shift/timing.log $(REPORTS)/flow/timing.log

$(REPORTS)/%/timing.log: $(FLOW)/3_place.def
	mkdir -p $(@D)
	FLOW_DB=$(FLOW)/3_place.odb FLOW_SDC=constraints/bis_$*.sdc FLOW_REPORTS=$(@D) \
	  $(PNR_RUN) flow/report.tcl 2>&1 | tee $@.part
	! grep -E '$(PNR_SDC_MISS)' $@.part
	mv $@.part $@

# The report must reject a design flop without a clock, while it allows the
# spare flops, whose clock pins are tied low.
.PHONY: report-faults
report-faults: $(FLOW)/3_place.def
	mkdir -p $(REPORTS)/faults
	FLOW_DB=$(FLOW)/3_place.odb FAULT_DB=$(REPORTS)/faults/unclocked.odb \
	  $(PNR_RUN) tests/cases/report_faults.tcl > $(REPORTS)/faults/unclocked_db.log 2>&1
	! FLOW_DB=$(REPORTS)/faults/unclocked.odb FLOW_SDC=constraints/bis_func.sdc FLOW_REPORTS=$(REPORTS)/faults \
	  $(PNR_RUN) flow/report.tcl > $(REPORTS)/faults/unclocked.log 2>&1
	grep -q "FLW-0040" $(REPORTS)/faults/unclocked.log
	grep -q "unclocked register/latch pin.* $$(sed -n 's/^FAULT unclocked //p' $(REPORTS)/faults/unclocked_db.log)$$" \
	  $(REPORTS)/faults/unclocked.log

# -----------------------------------------------------------------------------
# Worst paths of the signed-off layout
# -----------------------------------------------------------------------------

# Worst endpoints by class on the sign-off run's own parasitics: setup at SS
# and hold at FF, in each mode.
SIGNOFF_OUT ?= build/signoff/full
PATH_RUNS   := func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold

.PHONY: timing-paths
timing-paths: $(FLOW)/6_final.def
	mkdir -p $(REPORTS)/paths
	for run in $(PATH_RUNS); do \
	  IFS=: read mode corner check <<< "$$run"; \
	  FLOW_DEF=$< FLOW_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef PATH_MODE=$$mode PATH_CORNER=$$corner \
	    PATH_CHECK=$$check PATH_COUNT=20 PATH_REPORT=$(REPORTS)/paths/$${check}_$${mode}_$$corner.txt \
	    PATH_CLASSES=$(REPORTS)/paths/classes_$${check}_$${mode}_$$corner.txt \
	    PATH_HOLD_CELLS=$(REPORTS)/paths/classes_setup_$${mode}_SS.txt.cells \
	    openroad -exit -no_init -no_splash scripts/timing_paths.tcl > $(REPORTS)/paths/$${check}_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep -E '^(PATHS|FAIL)' $(REPORTS)/paths/$${check}_$${mode}_$$corner.log; \
	done

# Setup endpoints at SS below 0 and below +30 ps by class and by the units
# that their worst path passes, and the 20 worst paths unit by unit, at the
# period of CLK_PERIOD_PS. BORDERS_SPEF=placement times a placed layout on
# estimated wires. BORDERS_LAYOUT names the layout in the record's header.
BORDERS_DEF    ?= $(FLOW)/6_final.def
BORDERS_SPEF   ?= $(SIGNOFF_OUT)/parasitics/SS.spef
BORDERS_LAYOUT ?= the layout of commit $(BUILD_COMMIT)
BORDERS_RECORD ?= $(REPORTS)/paths/borders.txt

.PHONY: borders-record
borders-record:
	mkdir -p $(REPORTS)/paths/borders
	FLOW_DEF=$(BORDERS_DEF) FLOW_SPEF=$(BORDERS_SPEF) PATH_MODE=func PATH_CORNER=SS PATH_CHECK=setup \
	  PATH_COUNT=20 PATH_NEAR=30 PATH_REPORT=$(REPORTS)/paths/borders/setup.txt \
	  PATH_BORDERS=$(REPORTS)/paths/borders/borders.txt \
	  openroad -exit -no_init -no_splash scripts/timing_paths.tcl > $(REPORTS)/paths/borders/setup.log 2>&1 || \
	  { tail -5 $(REPORTS)/paths/borders/setup.log; exit 1; }
	{ echo "Written by make borders-record at a $(CLK_PERIOD_PS) ps period from $(BORDERS_LAYOUT)."; \
	  echo; cat $(REPORTS)/paths/borders/borders.txt; } > $(BORDERS_RECORD)

# Excerpt for the run record: the five worst setup endpoints and the twenty
# worst hold endpoints of each mode, with their classes
PATHS_RECORD ?= runs/09_worst_paths.txt

.PHONY: paths-record
paths-record: timing-paths
	{ echo "Written by make paths-record from the sign-off parasitics of the layout of commit $(BUILD_COMMIT)."; \
	  for run in $(PATH_RUNS); do \
	    IFS=: read mode corner check <<< "$$run"; \
	    echo; \
	    if [ $$check = setup ]; then head -8 $(REPORTS)/paths/$${check}_$${mode}_$$corner.txt; \
	    else cat $(REPORTS)/paths/$${check}_$${mode}_$$corner.txt; fi; \
	  done; } > $(PATHS_RECORD)

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

check-floorplan: $(FLOW)/3_place.def
	mkdir -p $(REPORTS)
	FLOW_DEF=$< openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.log

# The check must reject a layout with a rotated SRAM, a misplaced clock pin,
# a broken chain and a flop off the supply.
check-floorplan-faults: $(FLOW)/3_place.def
	mkdir -p $(REPORTS)
	FLOW_DEF=$< FAULT_DEF=$(FLOW)/faults.def openroad -exit -no_init -no_splash tests/cases/floorplan_faults.tcl
	! FLOW_DEF=$(FLOW)/faults.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  > $(REPORTS)/check_floorplan_faults.log 2>&1
	grep -q "is rotated (R90)" $(REPORTS)/check_floorplan_faults.log
	grep -q "pin clk is on the south edge" $(REPORTS)/check_floorplan_faults.log
	grep -q "does not reach scan_out" $(REPORTS)/check_floorplan_faults.log
	grep -q "VDD is not on a POWER net" $(REPORTS)/check_floorplan_faults.log

# -----------------------------------------------------------------------------
# Equivalence of the placed netlist
# -----------------------------------------------------------------------------

equivalence: $(FLOW)/equivalence/pass

$(FLOW)/equivalence/pass: $(FLOW)/3_place.def
	$(EQUIVALENCE_RUN) $(FLOW)/equivalence $(SYNTH_DIR) $(FLOW)/3_place.odb $(TRACKER_ENTRIES)
	touch $@

# -----------------------------------------------------------------------------
# Early sign-off on the placed layout
# -----------------------------------------------------------------------------

early: $(FLOW)/3_place.def $(GRADE_DESIGN)
	signoff run signoff/bis.toml --early $< -D flow=$(FLOW) --out build/signoff/early
	signoff run signoff/bis_1000.toml --early $< -D flow=$(FLOW) --out build/signoff/early_1000

# -----------------------------------------------------------------------------
# Continuous integration: synthesis to placement, then its checks
# -----------------------------------------------------------------------------

ci-flow: report report-faults check-floorplan check-floorplan-faults equivalence early

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

image: $(FLOW)/3_place.def
	mkdir -p doc/images
	FLOW_DEF=$< FLOW_IMAGE=doc/images/bis_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl

# The routed picture is cut to 256 colours by Debian's pngquant to stay
# under 300 KB.
image-routed: $(FLOW)/6_final.def
	mkdir -p doc/images
	FLOW_DEF=$< FLOW_IMAGE=$(FLOW)/bis_routed.png FLOW_IMAGE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl
	pngquant --quality=40-80 --speed 1 --force --output doc/images/bis_routed.png $(FLOW)/bis_routed.png

# -----------------------------------------------------------------------------
# Model, bench and sign-off
# -----------------------------------------------------------------------------

.PHONY: model bench bench-four-state mutants coverage reset-four-state reset-four-state-netlist reset-four-state-final scan-shift sim-checks ci

# Protocol models, run outside CI
model:
	$(MAKE) -C model

# Sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Every bench run on the RTL in four states
bench-four-state:
	SIM_RTL="$(SIM_RTL)" scripts/bench_four_state.sh

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# Invariants bound into the RTL, and each seen to fire on a planted fault
.PHONY: invariant-faults
invariant-faults:
	SIM_RTL="$(SIM_RTL)" scripts/invariant_faults.sh

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# Four-state reset simulation and scan shift through every chain
reset-four-state:
	SIM_RTL="$(SIM_RTL)" scripts/reset_four_state.sh rtl

reset-four-state-netlist: $(SYNTH_DIR)/bis.v
	SIM_NETLIST="$(SIM_NETLIST)" scripts/reset_four_state.sh netlist=$<

# The hand-off netlist, with scan chains, clock tree and repair buffers
reset-four-state-final: $(FLOW)/6_final.def
	SIM_NETLIST="$(SIM_NETLIST)" scripts/reset_four_state.sh netlist=$(FLOW)/6_final.v

# CI shifts the placed netlist; the sign-off target shifts the final one,
# whose chains were restitched after the clock tree.
SCAN_NETLIST ?= $(FLOW)/3_place.v

scan-shift: $(FLOW)/3_place.def
	SIM_NETLIST="$(SIM_NETLIST)" scripts/scan_shift.sh $(SCAN_NETLIST)

sim-checks: reset-four-state reset-four-state-netlist scan-shift

# The README's picture is the routed one at 900 pixels and 64 colours.
.PHONY: readme-image
readme-image: doc/images/bis_routed.png
	convert $< -resize 900x -colors 64 doc/images/bis_routed_small.png

# -----------------------------------------------------------------------------
# Sign-off: every result from the checkout to GDS, then every check
# -----------------------------------------------------------------------------

.PHONY: signoff
# SIGNOFF_FLAGS takes --release and --record for a release run.
SIGNOFF_FLAGS ?=

# Both grades judge the one layout, each in a run of its own.
signoff: gds views clock-report reset-window layout-figures check-scripts-faults views-readback views-readback-faults \
         $(GRADE_DESIGN)
	signoff run signoff/bis.toml $(SIGNOFF_FLAGS) -D flow=$(FLOW) --out build/signoff/full
	signoff run signoff/bis_1000.toml $(SIGNOFF_FLAGS) -D flow=$(FLOW) --out build/signoff/full_1000
	$(MAKE) timing-paths
	$(MAKE) bench-four-state
	$(MAKE) reset-four-state reset-four-state-netlist reset-four-state-final
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW)/6_final.v
	$(MAKE) part
	signoff run signoff/bis_2to1.toml $(SIGNOFF_FLAGS) --out $(PART_SIGNOFF)
	signoff run signoff/bis_2to1_1000.toml $(SIGNOFF_FLAGS) --out $(PART_SIGNOFF)_1000
	$(MAKE) part-checks

# -----------------------------------------------------------------------------
# Revision 1
# -----------------------------------------------------------------------------

# Revision 1 and the metal-only trials further down run at commit 332cc82
# (release 1.7) alone. Their change lists name cells and nets of that
# release's layouts, and rtl/ holds revision 2, which carries revision 1's
# change, so none of them is part of the sign-off target or CI.
#
# Revision 1 is the metal ECO eco/rev1 on revision 0's routed layout. Its
# layout folder gets the views and the layout's own checks, as revision 0's.
REV1_SIGNOFF := build/signoff/rev1
REV1_LAYOUT  := views views-readback clock-report reset-window layout-figures reset-four-state-final

.PHONY: rev1 rev1-checks
rev1:
	$(MAKE) eco-metal ECO_TRIAL=rev1
	$(MAKE) FLOW=$(REV1_FLOW) $(REV1_LAYOUT)

# Changed paths on the sign-off parasitics, the scan shift of the final
# netlist, the unit comparison of the patched RTL, the views against
# revision 0's, and the masks that changed
rev1-checks: rev1
	$(MAKE) eco-paths ECO_TRIAL=rev1 ECO_SIGNOFF=$(REV1_SIGNOFF)
	SIM_NETLIST="$(SIM_NETLIST)" scripts/scan_shift.sh $(REV1_FLOW)/6_final.v
	$(MAKE) unit-compare-trial ECO_TRIAL=rev1
	$(MAKE) views-compare views-compare-faults rev1-masks

.PHONY: views-compare views-compare-faults rev1-masks
views-compare:
	mkdir -p $(REV1_FLOW)/reports
	python3 scripts/views_compare.py $(REV0_FLOW)/views $(REV1_FLOW)/views | tee $(REV1_FLOW)/reports/views_compare.txt

views-compare-faults:
	tests/cases/views_compare_faults.sh $(REV0_FLOW)/views $(REV1_FLOW)/views

# Shapes by layer and the area added and removed on each, against
# revision 0's GDS. Sign-off's frozen check holds the unchanged masks.
rev1-masks:
	mkdir -p $(REV1_FLOW)/reports
	$(PYTHON_EXE) scripts/mask_compare.py $(REV0_FLOW)/6_final.gds $(REV1_FLOW)/6_final.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp | tee $(REV1_FLOW)/reports/masks.txt

# -----------------------------------------------------------------------------
# The 2:1 derivative
# -----------------------------------------------------------------------------

# The derivative is laid out in its own folder from its patched RTL, and gets
# the strip's views, floorplan check and layout scripts. Its simulations
# read its own copy of the RTL and bench.
PART_SIGNOFF   := build/signoff/2to1
PART_LAYOUT    := gds views views-readback clock-report reset-window layout-figures check-floorplan
PART_SIMCHECKS := $(PART_FLOW)/simchecks
PART_LYP        = $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: part part-checks part-sim part-trial part-arrangements
part: $(PART_SOURCE)/design.json
	$(MAKE) FLOW=$(PART_FLOW) $(PART_LAYOUT)

# Worst paths by class at both grades on the sign-off parasitics, the
# four-state runs and the scan shift
part-checks: part
	$(MAKE) FLOW=$(PART_FLOW) timing-paths SIGNOFF_OUT=$(PART_SIGNOFF) CLK_PERIOD_PS=1111.0 \
	  REPORTS=$(PART_FLOW)/reports/grade_900
	$(MAKE) FLOW=$(PART_FLOW) timing-paths SIGNOFF_OUT=$(PART_SIGNOFF)_1000 CLK_PERIOD_PS=1000.0 \
	  REPORTS=$(PART_FLOW)/reports/grade_1000
	$(MAKE) part-sim

part-sim: $(PART_SOURCE)/design.json
	DESIGN_FILE=$(PART_SOURCE)/design.json SIM_RTL="$(SIM_RTL)" \
	  scripts/bench_four_state.sh $(PART_SIMCHECKS)/bench_four_state
	SIMCHECKS=$(PART_SIMCHECKS) SIM_RTL="$(SIM_RTL)" SIM_NETLIST="$(SIM_NETLIST)" scripts/reset_four_state.sh \
	  rtl=$(PART_SOURCE)/rtl/files.f netlist=$(PART_FLOW)/synth/bis.v netlist=$(PART_FLOW)/6_final.v
	SIMCHECKS=$(PART_SIMCHECKS) SIM_NETLIST="$(SIM_NETLIST)" scripts/scan_shift.sh $(PART_FLOW)/6_final.v

# The derivative's next metal revision, raised by the tie pairs of bits 0
# and 1 on its routed layout with the masks from V4 up held, as a trial. Its
# checks are those of the strip's trials, and its masks are compared with the
# base's.
part-trial:
	$(MAKE) eco-metal ECO_TRIAL=2to1_next ECO_BASE=$(PART_FLOW)
	signoff run signoff/bis_2to1_eco.toml --only frozen,equiv,drc,lvs,routing,slack,rtl \
	  --out build/signoff/eco_2to1_next
	$(PYTHON_EXE) scripts/mask_compare.py $(PART_FLOW)/6_final.gds build/eco/2to1_next/eco.gds $(PART_LYP) | \
	  tee build/eco/2to1_next/masks.txt

# The derivative's routed picture for the integration notes
.PHONY: part-image
part-image:
	mkdir -p doc/images
	FLOW_OUTLINE=2to1 FLOW_DEF=$(PART_FLOW)/6_final.def FLOW_IMAGE=$(PART_FLOW)/bis_2to1_routed.png \
	  FLOW_IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/image.tcl
	pngquant --quality=40-80 --speed 1 --force --output doc/images/bis_2to1_routed.png \
	  $(PART_FLOW)/bis_2to1_routed.png

# Routed wire of both parts by unit, for the integration notes
.PHONY: wire-split
wire-split:
	mkdir -p $(REPORTS) $(PART_FLOW)/reports
	scripts/wire_by_unit.py $(FLOW)/6_final.def | tee $(REPORTS)/wire_by_unit.txt
	scripts/wire_by_unit.py $(PART_FLOW)/6_final.def | tee $(PART_FLOW)/reports/wire_by_unit.txt

# The other arrangement judged, two bands of four way pairs with the
# pipeline between the rows, goes to global route beside the chosen one,
# and both get their figures at the layout's period.
PART_ROWS_FLOW := build/2to1_rows
PART_ROWS_GRID := 10.26 17.28 95.0

part-arrangements: $(PART_SOURCE)/design.json
	FLOW_OUTLINE=2to1 FLOW_SRAM_GRID="$(PART_ROWS_GRID)" $(MAKE) FLOW=$(PART_ROWS_FLOW) SYNTH_PATCH=$(PART_PATCH) grt
	$(MAKE) FLOW=$(PART_FLOW) grt
	mkdir -p $(PART_FLOW)/reports
	FLOW_OUTLINE=2to1 scripts/arrangement_figures.sh $(PART_FLOW) $(PART_FLOW)/reports/arrangement_blocks.txt
	FLOW_OUTLINE=2to1 FLOW_SRAM_GRID="$(PART_ROWS_GRID)" \
	  scripts/arrangement_figures.sh $(PART_ROWS_FLOW) $(PART_FLOW)/reports/arrangement_rows.txt

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	scripts/elaborate_range.sh
	$(MAKE) invariant-faults
	$(MAKE) bench-four-state
	$(MAKE) ci-flow
	$(MAKE) sim-checks

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------

clean-flow:
	rm -rf $(FLOW)/synth $(FLOW)/2_* $(FLOW)/3_* $(FLOW)/4_* $(FLOW)/5_* $(FLOW)/6_* $(REPORTS) $(FLOW)/equivalence

# -----------------------------------------------------------------------------
# Metal-only ECO
# -----------------------------------------------------------------------------

# A trial under eco/NAME holds its change list and its RTL patch. The patch
# goes onto a copy of the RTL, which is synthesized for the equivalence
# check and named in the trial's design file for the RTL comparison, and the
# change list onto the routed base, whose cells stay as they are. ECO_BASE
# may point at a copy of the base.
ECO_TRIAL ?=
ECO_BASE  ?= $(FLOW)
ECO_DIR    = build/eco/$(ECO_TRIAL)
ECO_PATCH ?= eco/$(ECO_TRIAL)/rtl.patch
# A trial on the derivative goes onto its patched copy of the RTL and bench.
ECO_PART_2to1_next := $(PART_PATCH) $(PART_TB_PATCH)
ECO_PART            = $(ECO_PART_$(ECO_TRIAL))
ifneq ($(ECO_PART),)
export FLOW_OUTLINE := 2to1
endif
ECO_RUN    = ECO_THREADS=$(THREADS) FLOW_CORNERS=1 FLOW_TREE_BUILT=1 FLOW_SDC=constraints/bis_flow.sdc

ifneq ($(filter eco-metal eco-equivalence eco-paths unit-compare-trial,$(MAKECMDGOALS)),)
ifeq ($(ECO_TRIAL),)
$(error ECO_TRIAL must name a trial under eco/)
endif
endif

.PHONY: eco-metal eco-metal-faults
eco-metal: $(ECO_DIR)/synth/bis.v $(ECO_DIR)/eco.gds

# A change that the bench must see brings a bench patch too, which goes onto
# a copy of the bench. Its design files name the copies, at each grade.
ECO_TB_PATCH = $(wildcard eco/$(ECO_TRIAL)/tb.patch)

$(ECO_DIR)/synth/bis.v: $(ECO_PATCH) $(ECO_TB_PATCH) $(ECO_PART) $(ECO_BASE)/synth/borders.txt rtl/files.f \
                        $(RTL_FILES) $(wildcard tb/*.sv) design.json $(SDC_FILES) tools/synth.tcl
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/synth
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	cp tb/*.sv $(ECO_DIR)/tb/
	for part_patch in $(ECO_PART); do patch -p1 -d $(ECO_DIR) < $$part_patch || exit 1; done
	patch -p1 -d $(ECO_DIR) < $<
	$(if $(ECO_TB_PATCH),patch -p1 -d $(ECO_DIR) < $(ECO_TB_PATCH))
	for f in $(RTL_FILES); do echo $(ECO_DIR)/rtl/$$(basename $$f); done > $(ECO_DIR)/rtl/files.f
	$(call design_copy,$(ECO_DIR))
	SYNTH_BORDERS=$(ECO_BASE)/synth/borders.txt $(SYNTH_RUN) $(ECO_DIR)/synth $(ECO_DIR)/rtl/files.f $(THREADS) $(TRACKER_ENTRIES) 2>&1 | tee $(ECO_DIR)/synth/synth.log
	! grep -E '$(SYNTH_SDC_MISS)' $(ECO_DIR)/synth/synth.log

# A release's ECO holds every mask above its top layer. The first session
# routes the touched nets alone, the splice puts their wires into the edited
# DEF, and a second session reads that for the results.
ECO_TOP_LAYER_rev1      := M4
ECO_TOP_LAYER_2to1_next := M4
ECO_TOP_LAYER       = $(ECO_TOP_LAYER_$(ECO_TRIAL))
ECO_SCRIPTS        := flow/eco_metal.tcl flow/eco_edit.tcl flow/eco_splice.py

$(ECO_DIR)/eco.def: $(ECO_BASE)/6_final.def eco/$(ECO_TRIAL)/changes.txt $(ECO_SCRIPTS) $(FLOW_COMMON)
	rm -f $(ECO_DIR)/eco_*.def && mkdir -p $(ECO_DIR)
ifeq ($(ECO_TOP_LAYER),)
	$(call pnr_stage,$(ECO_RUN) ECO_CHANGES=eco/$(ECO_TRIAL)/changes.txt FLOW_OUT=$(ECO_DIR),$(ECO_BASE)/6_final.odb,flow/eco_metal.tcl,$(ECO_DIR)/eco.log)
else
	$(call pnr_stage,$(ECO_RUN) ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_CHANGES=eco/$(ECO_TRIAL)/changes.txt FLOW_OUT=$(ECO_DIR),$(ECO_BASE)/6_final.odb,flow/eco_metal.tcl,$(ECO_DIR)/eco_route.log)
	python3 flow/eco_splice.py $(ECO_BASE)/6_final.def $(ECO_DIR)/eco_edit.def $(ECO_DIR)/eco_route.def \
	  $(ECO_DIR)/eco_touched_nets.txt $(ECO_DIR)/eco_spliced.def
	$(call pnr_stage,$(ECO_RUN) ECO_SPLICED=$(ECO_DIR)/eco_spliced.def ECO_CHANGES=eco/$(ECO_TRIAL)/changes.txt FLOW_OUT=$(ECO_DIR),$(ECO_BASE)/6_final.odb,flow/eco_metal.tcl,$(ECO_DIR)/eco.log)
endif

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ bis "$(GDS_LEFS)" "$(GDS_CELLS)" '$(GDS_ALLOW_EMPTY)' 2>&1 | tee $(ECO_DIR)/eco_gds.log

# The layout keeps the base's logic, which a fresh synthesis of the patched
# RTL does not, so it is proved against the patched RTL with the base's
# synthesis stages as hints.
.PHONY: eco-equivalence
eco-equivalence: $(ECO_DIR)/equivalence/pass

$(ECO_DIR)/equivalence/pass: $(ECO_DIR)/eco.def $(ECO_DIR)/synth/bis.v tools/equivalence.sh
	RTL_LIST=$(ECO_DIR)/rtl/files.f $(EQUIVALENCE_RUN) $(ECO_DIR)/equivalence $(ECO_BASE)/synth $(ECO_DIR)/eco.odb $(TRACKER_ENTRIES)
	touch $@

# The stage must refuse a change list that needs a new cell, one that gives
# a net a second driver, and under held masks one that reroutes a net with
# wires above the top layer. The splice must refuse an edited DEF whose cells
# differ from the base's.
ECO_FAULTS := eco_new_cell:no.instance.for eco_second_driver:has.a.driver.already \
              eco_held_layer:above.M4,.which.is.held

eco-metal-faults: $(ECO_BASE)/6_final.def $(ECO_SCRIPTS) $(REV1_ECO)/eco.def
	for fault in $(ECO_FAULTS); do \
	  name=$${fault%%:*}; mkdir -p build/eco/faults/$$name; \
	  ! $(ECO_RUN) ECO_TOP_LAYER=M4 ECO_CHANGES=tests/cases/$$name.txt FLOW_OUT=build/eco/faults/$$name \
	    FLOW_DB=$(ECO_BASE)/6_final.odb $(PNR_RUN) flow/eco_metal.tcl > build/eco/faults/$$name.log 2>&1 || exit 1; \
	  grep -E "FLW-0090.*$${fault#*:}" build/eco/faults/$$name.log || exit 1; \
	done
	sed -e '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(REV1_ECO)/eco_edit.def > build/eco/faults/moved_cell.def
	! python3 flow/eco_splice.py $(ECO_BASE)/6_final.def build/eco/faults/moved_cell.def $(REV1_ECO)/eco_route.def \
	  $(REV1_ECO)/eco_touched_nets.txt build/eco/faults/spliced.def > build/eco/faults/splice.log 2>&1
	grep -q "^FAIL the edited DEF's COMPONENTS differ from the base's" build/eco/faults/splice.log

# The worst paths through a trial's changed pins, on the parasitics of its
# sign-off run (ECO_SIGNOFF): setup at SS at each grade and hold at FF. A
# metal fix of the part must hold at both grades. The tie swap of revision 1
# changes no timed path.
ECO_SIGNOFF               ?= build/signoff/eco_$(ECO_TRIAL)
ECO_THROUGH_rev1          := spare_g34_dff_0/D spare_g34_aoi21_0/A2 spare_g34_aoi21_0/B spare_g34_inv_1/A \
                             spare_g34_oai21_0/A1 spare_g34_oai21_0/B remap5751/C
ECO_THROUGH_snoop_spacing := spare_g35_dff_0/D spare_g35_inv_1/A u_snoop_queue._0732_/C u_snoop_queue._0756_/A1
ECO_PATH_RUNS             := 1000.0:SS:setup 1111.0:SS:setup 1111.0:FF:hold

.PHONY: eco-paths
eco-paths: $(ECO_DIR)/eco.def
	for run in $(ECO_PATH_RUNS); do \
	  IFS=: read period corner check <<< "$$run"; \
	  CLK_PERIOD_PS=$$period FLOW_DEF=$< FLOW_SPEF=$(ECO_SIGNOFF)/parasitics/$$corner.spef PATH_MODE=func \
	    PATH_CORNER=$$corner PATH_CHECK=$$check PATH_COUNT=1 PATH_REPORT=$(ECO_DIR)/paths_$${check}_$$period.txt \
	    PATH_THROUGH="$(ECO_THROUGH_$(ECO_TRIAL))" \
	    openroad -exit -no_init -no_splash scripts/timing_paths.tcl > $(ECO_DIR)/paths_$${check}_$$period.log 2>&1 || exit 1; \
	  echo "$$check at $$corner, $$period ps"; cat $(ECO_DIR)/paths_$${check}_$$period.txt.through; \
	done

# Every trial on the routed base, the stage's faults, and the directed
# runs of snoop_spacing with its strap clear and set, on the patched RTL
# and on the ECO'd netlist.
.PHONY: eco-trials eco-directed
eco-trials:
	for trial in $(ECO_TRIALS); do $(MAKE) eco-metal ECO_TRIAL=$$trial || exit 1; done
	$(MAKE) eco-metal-faults
	$(MAKE) eco-directed

eco-directed:
	SIM_RTL="$(SIM_RTL)" SIM_NETLIST="$(SIM_NETLIST)" scripts/eco_directed.sh \
	  rtl=build/eco/snoop_spacing/rtl/files.f netlist=build/eco/snoop_spacing/eco.v

# -----------------------------------------------------------------------------
# Unit comparison of each trial's synthesis against the base's
# -----------------------------------------------------------------------------

# Each trial names the units that its patch may change. Every other unit
# must come out of the patched RTL's synthesis with the base's cells. The
# tracker probe is no trial: it shows that a patch of the tracker leaves
# the counts' unit as it was.
ECO_TRIALS              := snoop_spacing
ECO_UNITS_rev1          := bis_config
ECO_UNITS_snoop_spacing := bis_snoop_queue
ECO_UNITS_tracker_probe := bis_tracker
UNIT_COMPARE_LIBS      := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib* $(PLATFORM_DIR)/lib/NLDM/fake*.lib

.PHONY: unit-compare unit-compare-trial unit-compare-faults
unit-compare:
	for trial in $(ECO_TRIALS); do $(MAKE) unit-compare-trial ECO_TRIAL=$$trial || exit 1; done
	$(MAKE) unit-compare-trial ECO_TRIAL=tracker_probe ECO_PATCH=tests/cases/tracker_probe.patch

unit-compare-trial: $(ECO_DIR)/synth/bis.v
	python3 scripts/unit_compare.py $(ECO_BASE)/synth/bis_units.v $(ECO_DIR)/synth/bis_units.v "$(UNIT_COMPARE_LIBS)" \
	  $(foreach unit,$(ECO_UNITS_$(ECO_TRIAL)),--patched $(unit)) | tee $(ECO_DIR)/unit_compare.txt

# The comparison must fail where a trial names the wrong unit, and on a
# netlist cut short.
unit-compare-faults:
	$(MAKE) unit-compare-trial ECO_TRIAL=rev1
	! python3 scripts/unit_compare.py $(ECO_BASE)/synth/bis_units.v build/eco/rev1/synth/bis_units.v \
	  "$(UNIT_COMPARE_LIBS)" --patched bis_tracker > build/eco/unit_compare_wrong.log
	grep -q "^FAIL 1 modules outside the patched ones differ" build/eco/unit_compare_wrong.log
	head -c 2000000 $(ECO_BASE)/synth/bis_units.v > build/eco/unit_compare_cut.v
	! python3 scripts/unit_compare.py $(ECO_BASE)/synth/bis_units.v build/eco/unit_compare_cut.v \
	  "$(UNIT_COMPARE_LIBS)" > build/eco/unit_compare_cut.log
	grep -q "^FAIL .*unread" build/eco/unit_compare_cut.log
