# =============================================================================
# Makefile    Build and check targets of bis
# =============================================================================

include tools/tools.mk

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
.DELETE_ON_ERROR:

FLOW            ?= build/flow
SYNTH_DIR       := $(FLOW)/synth
REPORTS         := $(FLOW)/reports

SIGNOFF_CONFIG  ?= signoff/bis.toml

# Empty keeps the RTL default of the tracker size.
TRACKER_ENTRIES ?=

RTL_FILES       := $(shell sed -e 's://.*::' -e 's:\#.*::' rtl/files.f 2>/dev/null | awk 'NF {print $$1}' | \
                     while read f; do if [ -f "$$f" ]; then echo "$$f"; else echo "rtl/$$f"; fi; done)
SDC_FILES       := $(wildcard constraints/*.sdc)
FLOW_SCRIPTS    := $(wildcard flow/*.tcl)

.PHONY: synth floorplan place report check-floorplan check-floorplan-faults equivalence early ci-flow image clean-flow

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/bis.v

# Synthesis and the equivalence reference read one copy of the RTL, taken
# at the start, so that edits during a run cannot part them.
$(SYNTH_DIR)/bis.v: rtl/files.f $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	for f in $(RTL_FILES); do echo $(SYNTH_DIR)/rtl/$$(basename $$f); done > $(SYNTH_DIR)/rtl/files.f
	$(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_DIR)/rtl/files.f $(THREADS) $(TRACKER_ENTRIES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	! grep -E '$(SYNTH_SDC_MISS)' $(SYNTH_DIR)/synth.log

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------

floorplan: $(FLOW)/2_floorplan.def

$(FLOW)/2_floorplan.def: $(SYNTH_DIR)/bis.v $(FLOW_SCRIPTS) $(SDC_FILES)
	FLOW_NETLIST=$< FLOW_SDC=constraints/bis_flow.sdc FLOW_OUT=$(FLOW) \
	  $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW)/2_floorplan.log
	! grep -E '$(PNR_SDC_MISS)' $(FLOW)/2_floorplan.log

place: $(FLOW)/3_place.def

$(FLOW)/3_place.def: $(FLOW)/2_floorplan.def
	FLOW_DB=$(FLOW)/2_floorplan.odb FLOW_SDC=constraints/bis_flow.sdc FLOW_OUT=$(FLOW) \
	  $(PNR_RUN) flow/place.tcl 2>&1 | tee $(FLOW)/3_place.log
	! grep -E '$(PNR_SDC_MISS)' $(FLOW)/3_place.log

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

early: $(FLOW)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# -----------------------------------------------------------------------------
# Continuous integration: synthesis to placement, then its checks
# -----------------------------------------------------------------------------

ci-flow: report check-floorplan check-floorplan-faults equivalence early

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

image: $(FLOW)/3_place.def
	mkdir -p doc/images
	FLOW_DEF=$< FLOW_IMAGE=doc/images/bis_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/image.tcl

# -----------------------------------------------------------------------------
# Model, bench and sign-off
# -----------------------------------------------------------------------------

.PHONY: model bench mutants coverage reset-four-state reset-four-state-netlist scan-shift sim-checks ci

# Protocol models, run outside CI
model:
	$(MAKE) -C model

# Sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# Four-state reset simulation and scan shift through every chain
reset-four-state:
	SIM_RTL="$(SIM_RTL)" scripts/reset_four_state.sh rtl

reset-four-state-netlist: $(SYNTH_DIR)/bis.v
	SIM_NETLIST="$(SIM_NETLIST)" scripts/reset_four_state.sh netlist=$<

scan-shift: $(FLOW)/3_place.def
	SIM_NETLIST="$(SIM_NETLIST)" scripts/scan_shift.sh $(FLOW)/3_place.v

sim-checks: reset-four-state reset-four-state-netlist scan-shift

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	scripts/elaborate_range.sh
	$(MAKE) ci-flow
	$(MAKE) sim-checks

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------

clean-flow:
	rm -rf $(FLOW)/synth $(FLOW)/2_* $(FLOW)/3_* $(REPORTS) $(FLOW)/equivalence
