# MALABO-FTR build

SHELL := /bin/bash
DESIGN := malabo_ftr
BUILD := build/$(DESIGN)
THREADS ?= 8
export THREADS

PYTHON_EXE ?= python3
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# The detailed router's stages take 12 threads and about 30 GB, and wait
# for the route lock, which the base's sign-off run holds in make signoff
ROUTE_THREADS ?= 12
ROUTE_LOCK := $(CURDIR)/build/route.lock
OPENROAD_ROUTE := flock $(ROUTE_LOCK) env THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SETTINGS := flow/config.tcl flow/common.tcl

# Give unchanged sources their earlier dates, so that a fresh checkout reruns
# only the stages whose inputs changed in content
KEEP_DATES := $(shell python3 scripts/keep_dates.py $(BUILD)/source_dates.tsv)
SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

.PHONY: all synth floorplan place ir ir-cts picture check-floorplan check-floorplan-fault early validate clean-flow

all: place

# Flow stages, one database each
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/5_grid.odb
place: $(BUILD)/8_place.odb $(BUILD)/reports/place_timing.txt $(BUILD)/reports/ir_drop.txt

$(BUILD)/1_synth.v: $(RTL) design.json flow/synth.tcl flow/config.tcl
	@mkdir -p $(BUILD)/logs
	$(YOSYS) -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/floorplan.tcl -log $(BUILD)/logs/2_floorplan.log

$(BUILD)/3_macros.odb: $(BUILD)/2_floorplan.odb flow/macro_place.tcl $(SETTINGS)
	$(OPENROAD) flow/macro_place.tcl -log $(BUILD)/logs/3_macros.log

$(BUILD)/4_pins.odb: $(BUILD)/3_macros.odb flow/pin_place.tcl constraints/$(DESIGN)_pins.tsv $(SETTINGS)
	$(OPENROAD) flow/pin_place.tcl -log $(BUILD)/logs/4_pins.log

$(BUILD)/5_grid.odb: $(BUILD)/4_pins.odb flow/power_grid.tcl $(SETTINGS)
	$(OPENROAD) flow/power_grid.tcl -log $(BUILD)/logs/5_grid.log

$(BUILD)/6_global_place.odb: $(BUILD)/5_grid.odb flow/global_place.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/global_place.tcl -log $(BUILD)/logs/6_global_place.log

$(BUILD)/7_resize.odb: $(BUILD)/6_global_place.odb flow/resize.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/resize.tcl -log $(BUILD)/logs/7_resize.log

$(BUILD)/8_place.odb: $(BUILD)/7_resize.odb flow/detail_place.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/detail_place.tcl -log $(BUILD)/logs/8_place.log

$(BUILD)/reports/place_timing.txt: $(BUILD)/8_place.odb flow/place_report.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/place_report.tcl -log $(BUILD)/logs/8_place_report.log

$(BUILD)/reports/ir_drop.txt: $(BUILD)/8_place.odb flow/ir_drop.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/ir_drop.tcl -log $(BUILD)/logs/8_ir_drop.log

ir: $(BUILD)/reports/ir_drop.txt

# Drop estimate with the clock tree built
ir-cts: $(BUILD)/reports/ir_drop_10_cts.txt

$(BUILD)/reports/ir_drop_10_cts.txt: $(BUILD)/10_cts.odb flow/ir_drop.tcl $(SETTINGS) $(SDC)
	IR_STAGE=10_cts.odb $(OPENROAD) flow/ir_drop.tcl -log $(BUILD)/logs/10_ir_drop.log

# Back end from the placed database: scan, clock tree, global route
.PHONY: scan cts global-route congestion check-scan check-scan-fault
scan: $(BUILD)/9_scan.odb
cts: $(BUILD)/10_cts.odb
global-route: $(BUILD)/11_global_route.odb

$(BUILD)/9_scan.odb: $(BUILD)/8_place.odb flow/scan.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/scan.tcl -log $(BUILD)/logs/9_scan.log

$(BUILD)/10_cts.odb: $(BUILD)/9_scan.odb flow/cts.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/cts.tcl -log $(BUILD)/logs/10_cts.log

$(BUILD)/11_global_route.odb: $(BUILD)/10_cts.odb flow/global_route.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/global_route.tcl -log $(BUILD)/logs/11_global_route.log

# Detailed route, fill and GDS
.PHONY: route final gds
route: $(BUILD)/12_route.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/12_route_raw.odb: $(BUILD)/11_global_route.odb flow/detail_route.tcl $(SETTINGS) $(SDC)
	$(OPENROAD_ROUTE) flow/detail_route.tcl -log $(BUILD)/logs/12_route.log

# The route fix sizes up the drivers of slew misses and routes again the nets
# of those drivers and of the router's last markers, if there are any; a
# route without either is copied as it is
$(BUILD)/12_route.odb: $(BUILD)/12_route_raw.odb flow/route_fix.tcl $(SETTINGS) $(SDC)
	$(OPENROAD_ROUTE) flow/route_fix.tcl -log $(BUILD)/logs/12_route_fix.log

# The route fix's last markers: the marked nets routed again alone
$(BUILD)/12_route_clean.odb: $(BUILD)/12_route.odb flow/route_clean.tcl $(SETTINGS) $(SDC)
	$(OPENROAD_ROUTE) flow/route_clean.tcl -log $(BUILD)/logs/12_route_clean.log

# Slew, capacitance, setup and hold repair on the extracted routed wires, as
# an ECO of the routed database; ROUTE_REPAIR_STOP=global_route stops it
# before the detailed route
.PHONY: route-repair
route-repair: $(BUILD)/12_route_repair.odb

$(BUILD)/12_route_repair.odb: $(BUILD)/12_route_clean.odb flow/route_repair.tcl $(SETTINGS) $(SDC)
	$(OPENROAD_ROUTE) flow/route_repair.tcl -log $(BUILD)/logs/12_route_repair.log

# FINAL_ROUTE=12_route.odb fills the detailed route without the repair stage
FINAL_ROUTE ?= 12_route_repair.odb
$(BUILD)/final.odb: $(BUILD)/$(FINAL_ROUTE) flow/final.tcl $(SETTINGS) $(SDC)
	FINAL_ROUTE=$(FINAL_ROUTE) $(OPENROAD) flow/final.tcl -log $(BUILD)/logs/13_final.log

KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_INPUTS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(KLAYOUT_TECH) $(BUILD)/final.def $@ $(GDS_INPUTS) 2>&1 | tee $(BUILD)/logs/14_gds.log; exit $${PIPESTATUS[0]}

congestion: $(BUILD)/11_global_route.odb flow/congestion_picture.py
	$(PYTHON_EXE) flow/congestion_picture.py $(BUILD)/11_global_route.guide $(BUILD)/11_global_route.def \
		$(BUILD)/reports/congestion.rpt $(BUILD)/reports/congestion.png

check-scan: $(BUILD)/9_scan.odb
	CHECK_ODB=$(BUILD)/9_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

check-scan-fault: $(BUILD)/9_scan.odb
	@mkdir -p $(BUILD)/fault
	CHECK_ODB=$(BUILD)/9_scan.odb FAULT_ODB=$(BUILD)/fault/9_scan.odb $(OPENROAD) tests/faults/synchronizer_chain_end.tcl
	@if CHECK_ODB=$(BUILD)/fault/9_scan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault/check_scan.log 2>&1; then \
		echo "check_floorplan passed a chain that ends on a synchronizer"; exit 1; \
	elif grep -q "FAIL  chain_ends" $(BUILD)/fault/check_scan.log; then \
		echo "check_floorplan caught the chain that ends on a synchronizer"; \
	else \
		cat $(BUILD)/fault/check_scan.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi

# Gate-level simulations of a database: the scan shift through every chain,
# and no unknown control output after reset
.PHONY: check-scan-shift check-scan-shift-fault check-x-reset check-x-reset-fault
GATESIM_ODB ?= $(BUILD)/final.odb
SCAN_CHAINS ?= $(dir $(GATESIM_ODB))reports/scan_chains.txt
SCAN_ORDER ?= $(dir $(GATESIM_ODB))reports/scan_order.txt

check-scan-shift:
	scripts/gate_simulation.sh scan-shift $(GATESIM_ODB) $(BUILD)/gatesim $(SCAN_CHAINS)

check-scan-shift-fault:
	@mkdir -p $(BUILD)/fault
	CHECK_ODB=$(GATESIM_ODB) FAULT_ODB=$(BUILD)/fault/scan_shift.odb SCAN_ORDER=$(SCAN_ORDER) $(OPENROAD) tests/faults/swap_scan_inputs.tcl
	@if scripts/gate_simulation.sh scan-shift $(BUILD)/fault/scan_shift.odb $(BUILD)/fault/gatesim $(SCAN_CHAINS) > $(BUILD)/fault/scan_shift.log 2>&1; then \
		echo "the scan shift simulation passed swapped scan inputs"; exit 1; \
	elif grep -q "^FAIL chain 3: pattern back after" $(BUILD)/fault/scan_shift.log && [ $$(grep -c "^FAIL chain" $(BUILD)/fault/scan_shift.log) -eq 1 ]; then \
		grep "^FAIL chain" $(BUILD)/fault/scan_shift.log; echo "the scan shift simulation caught the swapped scan inputs"; \
	else \
		cat $(BUILD)/fault/scan_shift.log; echo "the scan shift simulation failed for another reason"; exit 1; \
	fi

check-x-reset:
	scripts/gate_simulation.sh x-reset $(GATESIM_ODB) $(BUILD)/gatesim

check-x-reset-fault:
	@mkdir -p $(BUILD)/fault
	CHECK_ODB=$(GATESIM_ODB) FAULT_ODB=$(BUILD)/fault/x_reset.odb $(OPENROAD) tests/faults/unreset_layer_valid.tcl
	@if scripts/gate_simulation.sh x-reset $(BUILD)/fault/x_reset.odb $(BUILD)/fault/gatesim > $(BUILD)/fault/x_reset.log 2>&1; then \
		echo "the reset simulation passed a layer valid flop without reset"; exit 1; \
	elif grep -q "^FAIL m_layer_tvalid unknown" $(BUILD)/fault/x_reset.log; then \
		grep "^FAIL m_layer_tvalid" $(BUILD)/fault/x_reset.log; echo "the reset simulation caught the layer valid flop without reset"; \
	else \
		cat $(BUILD)/fault/x_reset.log; echo "the reset simulation failed for another reason"; exit 1; \
	fi

# Proofs that the two mutants which survive the bench change no output of
# their block. Patches make the mutated copies, and -F 0 stops a patch that no
# longer fits the frozen RTL.
FORMAL := $(BUILD)/formal
.PHONY: prove-mutants prove-mutants-fault

prove-mutants:
	@mkdir -p $(FORMAL)/proof
	patch -s -F 0 -o - rtl/coefficient_store.sv tests/formal/host_write_inverted.patch > $(FORMAL)/proof/coefficient_store_mutant.sv
	@echo "proving that an open store half gate loads nothing new (lane)"
	sby -f -d $(FORMAL)/lane_half_write tests/formal/lane_half_write.sby proof
	@echo "proving the inverted host write flag equivalent (coefficient_store)"
	sby -f -d $(FORMAL)/host_write tests/formal/host_write.sby proof

prove-mutants-fault:
	@mkdir -p $(FORMAL)/fault
	patch -s -F 0 -o - rtl/lane.sv tests/formal/row_term_cleared.patch > $(FORMAL)/fault/lane.sv
	patch -s -F 0 -o - rtl/coefficient_store.sv tests/formal/host_write_output_inverted.patch > $(FORMAL)/fault/coefficient_store_mutant.sv
	@echo "proving the store gate property on a half gate that misses row loads"
	@if sby -f -d $(FORMAL)/lane_half_write_fault tests/formal/lane_half_write.sby fault > $(FORMAL)/fault/lane_half_write.log 2>&1; then \
		echo "the store gate proof passed a half gate that misses row loads"; exit 1; \
	elif grep -q "failed assertion .*closed_half" $(FORMAL)/fault/lane_half_write.log; then \
		grep "failed assertion" $(FORMAL)/fault/lane_half_write.log; echo "the store gate proof caught the half gate that misses row loads"; \
	else \
		cat $(FORMAL)/fault/lane_half_write.log; echo "the store gate proof failed for another reason"; exit 1; \
	fi
	@echo "proving equivalence of a host write flag whose output alone is inverted"
	@if sby -f -d $(FORMAL)/host_write_fault tests/formal/host_write.sby fault > $(FORMAL)/fault/host_write.log 2>&1; then \
		echo "the host write proof passed a flag whose output alone is inverted"; exit 1; \
	elif grep -q "failed assertion .*_equal" $(FORMAL)/fault/host_write.log; then \
		grep "failed assertion" $(FORMAL)/fault/host_write.log; echo "the host write proof caught the flag whose output alone is inverted"; \
	else \
		cat $(FORMAL)/fault/host_write.log; echo "the host write proof failed for another reason"; exit 1; \
	fi

# Clock skew and insertion delay, at SS and FF in sessions of their own
CLOCK_ODB ?= $(BUILD)/final.odb
CLOCK_SPEF ?=
.PHONY: check-clocks check-clocks-fault

check-clocks:
	@mkdir -p $(BUILD)/logs
	@failed=0; \
	for corner in SS FF; do \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
			$(OPENROAD) scripts/check_clocks.tcl -log $(BUILD)/logs/check_clocks_$$corner.log || failed=1; \
	done; \
	exit $$failed

check-clocks-fault:
	@mkdir -p $(BUILD)/fault
	CLOCK_ODB=$(CLOCK_ODB) FAULT_ODB=$(BUILD)/fault/clock_fault.odb $(OPENROAD) tests/faults/sram_clock_at_root.tcl
	@if CLOCK_ODB=$(BUILD)/fault/clock_fault.odb CLOCK_CORNER=SS $(OPENROAD) scripts/check_clocks.tcl > $(BUILD)/fault/check_clocks.log 2>&1; then \
		echo "check_clocks passed a bank clocked from the top of the tree"; exit 1; \
	elif grep -q 'FAIL  core_clk SRAM g_bank\[4\]\.u_bank\.u_sram: [0-9.]* before the register mean' $(BUILD)/fault/check_clocks.log; then \
		echo "check_clocks caught the bank clocked from the top of the tree"; \
	else \
		cat $(BUILD)/fault/check_clocks.log; echo "check_clocks failed for another reason"; exit 1; \
	fi

# Wire demand across the floorplan's cut lines of a placed database
CUT_ODB ?= $(BUILD)/8_place.odb
CUT_REPORT ?= $(dir $(CUT_ODB))reports/cut_demand.rst
CUT_RUN ?= $(CUT_ODB)
.PHONY: cut-demand cut-demand-fault

cut-demand:
	@mkdir -p $(BUILD)/logs
	CHECK_ODB=$(CUT_ODB) CUT_REPORT=$(CUT_REPORT) CUT_RUN="$(CUT_RUN)" $(OPENROAD) scripts/cut_demand.tcl -log $(BUILD)/logs/cut_demand.log

cut-demand-fault:
	@mkdir -p $(BUILD)/fault
	CHECK_ODB=$(CUT_ODB) FAULT_ODB=$(BUILD)/fault/cut_demand.odb $(OPENROAD) tests/faults/rename_lane.tcl
	@if CHECK_ODB=$(BUILD)/fault/cut_demand.odb CUT_REPORT=$(BUILD)/fault/cut_demand.rst $(OPENROAD) scripts/cut_demand.tcl > $(BUILD)/fault/cut_demand.log 2>&1; then \
		echo "cut_demand counted a database without lane 1"; exit 1; \
	elif grep -q 'no instance belongs to the module group g_lane\[1\]\.u_lane' $(BUILD)/fault/cut_demand.log; then \
		grep 'no instance belongs' $(BUILD)/fault/cut_demand.log; echo "cut_demand stopped on the missing lane 1"; \
	else \
		cat $(BUILD)/fault/cut_demand.log; echo "cut_demand failed for another reason"; exit 1; \
	fi

picture: $(BUILD)/reports/place_timing.txt flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/8_place.def $(BUILD)/reports/place.png

# Checks of the placed design; these rebuild nothing
check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fault:
	@mkdir -p $(BUILD)/fault
	CHECK_ODB=$(BUILD)/8_place.odb FAULT_ODB=$(BUILD)/fault/8_place.odb $(OPENROAD) tests/faults/rotate_bank.tcl
	@if CHECK_ODB=$(BUILD)/fault/8_place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault/check.log 2>&1; then \
		echo "check_floorplan passed a rotated bank"; exit 1; \
	elif grep -q "FAIL  orientation" $(BUILD)/fault/check.log; then \
		echo "check_floorplan caught the rotated bank"; \
	else \
		cat $(BUILD)/fault/check.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi

early: $(BUILD)/9_scan.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/9_scan.odb

validate:
	signoff validate signoff/$(DESIGN).toml

clean-flow:
	rm -rf $(BUILD)

# Sign-off from a clean checkout: the flow to GDS, the project's own checks on
# the final database, then every check of the sign-off run. Every step runs,
# and the target fails if any of them failed.
OWN_CHECKS := check-final check-scan-shift check-x-reset check-clocks

.PHONY: signoff signoff-base own-checks check-final
signoff-base: gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "== signoff run"; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --record || failed="$$failed signoff-run"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Both revisions: the base's flow to GDS, then the base's own checks and
# sign-off run beside the ECO revision's flow on the base's final database,
# then the revision's own checks and sign-off run, each run whatever the
# other gave. The patched RTL is synthesized beside the base's flow, since
# it needs nothing of the base. The ECO's route never runs beside a
# sign-off run: at about 30 GB it was killed for memory beside the base's
# sign-off and its gate simulation's compiles on this 47 GB machine (run
# eco-6, and run eco-5 before it). So the base's half holds the route lock
# (ROUTE_LOCK) from before the revision's flow starts until its sign-off
# run ends, and the revision's routing stages wait for it; its edit runs
# beside. The base's final database is built before, so nothing under the
# lock routes. The base's half writes its own log, shown at the end.
signoff:
	@failed=""; \
	mkdir -p $(ECO_BUILD)/logs $(BUILD)/logs; \
	$(MAKE) --no-print-directory eco-synth > $(ECO_BUILD)/logs/eco_synth_make.log 2>&1 & eco_synth=$$!; \
	if $(MAKE) --no-print-directory gds && { $(MAKE) --no-print-directory -q gds || \
		{ echo "make signoff: gds is not up to date after its build, and a rebuild under the route lock would wait for itself"; false; }; }; then \
		rm -f $(BUILD)/logs/signoff_base.locked; \
		( exec 9> $(ROUTE_LOCK); flock 9; touch $(BUILD)/logs/signoff_base.locked; \
		  $(MAKE) --no-print-directory signoff-base ) > $(BUILD)/logs/signoff_base.log 2>&1 & base=$$!; \
		while [ ! -e $(BUILD)/logs/signoff_base.locked ] && kill -0 $$base 2> /dev/null; do sleep 1; done; \
		wait $$eco_synth || { cat $(ECO_BUILD)/logs/eco_synth_make.log; echo "make signoff: the patched RTL's synthesis failed"; }; \
		$(MAKE) --no-print-directory eco-gds || echo "make signoff: the ECO revision's flow failed"; \
		$(MAKE) --no-print-directory signoff-eco || failed="$$failed eco"; \
		wait $$base || failed="$$failed base"; \
		echo "== the base's checks and sign-off run ($(BUILD)/logs/signoff_base.log)"; \
		cat $(BUILD)/logs/signoff_base.log; \
	else \
		wait $$eco_synth; \
		failed=" base eco"; echo "make signoff: the base's flow failed, so the ECO revision has no base"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed revisions:$$failed"; exit 1; fi; \
	echo "make signoff: both revisions passed"

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Floorplan targets, pin order, SLVT share, M7 reservation and chains
check-final: $(BUILD)/final.odb
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Stream edge pin order, written by its generator
.PHONY: pin-order check-pins-fault
pin-order:
	python3 scripts/pin_order.py constraints/$(DESIGN)_pins.tsv

check-pins-fault:
	@mkdir -p $(BUILD)/fault
	awk -F '\t' -v OFS='\t' '$$1 == "s_slope_tdata[3]" { $$1 = "s_slope_tdata[4]"; print; next } \
		$$1 == "s_slope_tdata[4]" { $$1 = "s_slope_tdata[3]" } { print }' constraints/$(DESIGN)_pins.tsv > $(BUILD)/fault/pins.tsv
	@if CHECK_PINS=$(BUILD)/fault/pins.tsv $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault/check_pins.log 2>&1; then \
		echo "check_floorplan passed a pin order file with two slope data bits swapped"; exit 1; \
	elif grep -q "FAIL  pin_order_file: 2 differ" $(BUILD)/fault/check_pins.log; then \
		grep "FAIL  pin_order_file" $(BUILD)/fault/check_pins.log; echo "check_floorplan caught the swapped slope data bits"; \
	else \
		cat $(BUILD)/fault/check_pins.log; echo "check_floorplan failed for another reason"; exit 1; \
	fi

# Hand-off views of one revision's final database
# VIEW_DB names the revision's build folder and VIEW_DESIGN its top cell, for
# example make views VIEW_DB=build/malabo_ftr_eco for the ECO revision.
VIEW_DB ?= $(BUILD)
VIEW_DESIGN ?= $(DESIGN)
VIEW_DIR ?= $(VIEW_DB)/views
VIEW_STEM := $(VIEW_DIR)/$(VIEW_DESIGN)
VIEW_ENV := VIEW_DB=$(VIEW_DB) VIEW_DESIGN=$(VIEW_DESIGN) VIEW_DIR=$(VIEW_DIR)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/view_common.tcl $(SETTINGS)
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).spef)
VIEW_FILES := $(VIEW_STEM).gds $(VIEW_STEM).lef $(VIEW_STEM).v $(VIEW_STEM)_pins.tsv $(VIEW_SPEF) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_STEM)_$(mode).sdc)

.PHONY: views views-fault
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEW_STEM).gds: $(VIEW_DB)/final.gds
	@mkdir -p $(VIEW_DIR)
	test -s $<
	cp $< $@.partial && mv $@.partial $@

$(VIEW_STEM)_pins.tsv: constraints/$(DESIGN)_pins.tsv
	@mkdir -p $(VIEW_DIR)
	test -s $<
	cp $< $@.partial && mv $@.partial $@

$(VIEW_STEM).lef $(VIEW_STEM).v &: $(VIEW_DB)/final.odb flow/view_abstract.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_DIR)/logs
	$(VIEW_ENV) $(OPENROAD) flow/view_abstract.tcl -log $(VIEW_DIR)/logs/abstract.log

$(VIEW_SPEF) &: $(VIEW_DB)/final.odb flow/view_parasitics.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_DIR)/logs
	$(VIEW_ENV) $(OPENROAD) flow/view_parasitics.tcl -log $(VIEW_DIR)/logs/parasitics.log

$(VIEW_STEM)_%.lib: $(VIEW_STEM)_%.spef $(VIEW_DB)/final.odb flow/view_timing.tcl $(VIEW_SCRIPTS) constraints/$(DESIGN)_func.sdc
	@mkdir -p $(VIEW_DIR)/logs
	$(VIEW_ENV) VIEW_CORNER=$* $(OPENROAD) flow/view_timing.tcl -log $(VIEW_DIR)/logs/timing_$*.log

$(VIEW_STEM)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEW_STEM)_SS.spef $(VIEW_DB)/final.odb flow/view_constraints.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_DIR)/logs
	$(VIEW_ENV) VIEW_MODE=$* $(OPENROAD) flow/view_constraints.tcl -log $(VIEW_DIR)/logs/constraints_$*.log

# Show a view step failing on a missing database, with no view left behind
views-fault:
	@rm -rf $(BUILD)/fault/views
	@mkdir -p $(BUILD)/fault/views/logs
	@if VIEW_DB=$(BUILD)/fault/views/none VIEW_DESIGN=$(DESIGN) VIEW_DIR=$(BUILD)/fault/views \
		$(OPENROAD) flow/view_abstract.tcl > $(BUILD)/fault/views/abstract.log 2>&1; then \
		echo "the abstract view step passed without a database"; exit 1; \
	elif ls $(BUILD)/fault/views/$(DESIGN).* > /dev/null 2>&1; then \
		echo "the abstract view step left a view behind"; exit 1; \
	elif grep -q "final.odb does not exist" $(BUILD)/fault/views/abstract.log; then \
		echo "the abstract view step stopped on the missing database"; \
	else \
		cat $(BUILD)/fault/views/abstract.log; echo "the abstract view step failed for another reason"; exit 1; \
	fi

# Reference model cases
.PHONY: model test-model ci

model:
	python3 model/generate_cases.py

test-model:
	python3 -m pytest -v tests/test_model.py

# Continuous integration: sources, bench and mutants beside the flow through
# placement and scan, then the checks of the placed and scanned databases
SIGNOFF_THREADS ?= 8
CI_JOBS ?= 8
CI_SIGNOFF_THREADS ?= 6
CI_EARLY_THREADS ?= 4
CI_RECORDS := build/ci
CI_STEPS := model function place place-timing drop early check-floorplan check-floorplan-fault check-pins-fault scan check-scan check-scan-fault

.PHONY: $(CI_STEPS:%=ci-%)

ci:
	@rm -rf $(CI_RECORDS)
	@mkdir -p $(CI_RECORDS)
	@echo $(CI_STEPS) > $(CI_RECORDS)/steps
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(CI_STEPS:%=ci-%); status=$$?; \
	for step in $(CI_STEPS); do \
		if [ -f $(CI_RECORDS)/$$step.result ]; then read result seconds < $(CI_RECORDS)/$$step.result; \
		else result="not run"; seconds=""; fi; \
		printf 'ci: %-22s %-8s %s\n' $$step "$$result" "$$seconds"; \
	done; \
	exit $$status

# Step commands. A step's own make runs with no git, so that keep_dates.py,
# which the top make has already run, is not run from several jobs at once
# against one record.
CI_MAKE = GIT_DIR=/dev/null $(MAKE)
ci-model: CI_COMMAND = $(CI_MAKE) test-model
ci-function: CI_COMMAND = signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_THREADS) --out build/signoff/ci-function
ci-place: CI_COMMAND = $(CI_MAKE) $(BUILD)/8_place.odb
ci-place-timing: CI_COMMAND = $(CI_MAKE) $(BUILD)/reports/place_timing.txt
ci-drop: CI_COMMAND = $(CI_MAKE) ir
ci-early: CI_COMMAND = signoff run signoff/$(DESIGN).toml --early $(BUILD)/9_scan.odb -j $(CI_EARLY_THREADS) --out build/signoff/ci-early
ci-check-floorplan: CI_COMMAND = $(CI_MAKE) check-floorplan
ci-check-floorplan-fault: CI_COMMAND = $(CI_MAKE) check-floorplan-fault
ci-check-pins-fault: CI_COMMAND = $(CI_MAKE) check-pins-fault
ci-scan: CI_COMMAND = $(CI_MAKE) scan
ci-check-scan: CI_COMMAND = $(CI_MAKE) check-scan
ci-check-scan-fault: CI_COMMAND = $(CI_MAKE) check-scan-fault

# Step order. signoff --early reads the scan database, because the func SDC
# bounds scan_out, which has no path until the chains are stitched.
ci-place-timing ci-drop ci-check-floorplan ci-check-floorplan-fault ci-check-pins-fault ci-scan: ci-place
ci-early ci-check-scan ci-check-scan-fault: ci-scan

# Run one step into its own log, print the log whole once the step ends, and
# record its result and seconds
$(CI_STEPS:%=ci-%): ci-%:
	@echo "ci: $* started"
	+@start=$$(date +%s); \
	if $(CI_COMMAND) > $(CI_RECORDS)/$*.log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_RECORDS)/$*.result; \
	flock $(CI_RECORDS)/print.lock sh -c 'cat $(CI_RECORDS)/$*.log; echo "ci: $* $$0 in $$1 s"' $$result $$seconds; \
	[ $$result = passed ]


# ECO revision: ZERO_MODES on the base's final database
# The patch in eco/ is applied to a copy of the sources, so the base's files
# stay as they are and still rebuild the base.
ECO_SRC := build/eco/src
ECO_BUILD := build/$(DESIGN)_eco
ECO_PATCH := eco/zero_modes.patch
ECO_CONFIG := signoff/$(DESIGN)_eco.toml

.PHONY: eco-source eco-synth eco-bench eco-function eco-validate eco-test-model

eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(RTL) tb/malabo_ftr_tb.sv design.json flow/synth.tcl flow/config.tcl
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json flow constraints $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# Synthesize the patched copy with the base's own script and settings
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_SRC)/build/$(DESIGN)/logs
	cd $(ECO_SRC) && $(YOSYS) -c flow/synth.tcl -l build/$(DESIGN)/logs/1_synth.log
	cp $(ECO_SRC)/build/$(DESIGN)/logs/1_synth.log $(ECO_BUILD)/logs/1_synth.log
	cp $(ECO_SRC)/build/$(DESIGN)/reports/synth_stat.txt $(ECO_BUILD)/reports/synth_stat.txt
	cp $(ECO_SRC)/build/$(DESIGN)/1_synth.v $@

# Model tests of the bit and the bench on the patched RTL
eco-test-model:
	python3 -m pytest -v tests/test_zero_modes.py

# The revision's sign-off configuration includes the except list of its
# [frozen] table, which flow/eco_except.tcl writes before each sign-off of
# the revision (make eco-except). Before any ECO has run, an empty list lets
# the configuration be read for the bench alone.
$(ECO_BUILD)/frozen_except_signoff.toml:
	@mkdir -p $(ECO_BUILD)
	printf '# Written by make: no ECO has run, so nothing is excepted; flow/eco_except.tcl writes its list here\n[frozen]\nexcept = []\n' > $@

eco-bench: eco-source $(ECO_BUILD)/frozen_except_signoff.toml
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/eco-bench

eco-function: eco-source eco-test-model $(ECO_BUILD)/frozen_except_signoff.toml
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/eco-function

eco-validate: $(ECO_BUILD)/frozen_except_signoff.toml
	signoff validate $(ECO_CONFIG)

# ECO stages on the base's final database
# ECO_BASE names the base's final database, with its netlist and reports in
# the same folder.
ECO_BASE ?= $(BUILD)/final.odb
ECO_BASE_DIR = $(patsubst %/,%,$(dir $(ECO_BASE)))
ECO_BASE_NETLIST ?= $(ECO_BASE_DIR)/final.v
ECO_BASE_REPORTS ?= $(ECO_BASE_DIR)/reports
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
ECO_ENV = ECO_BASE=$(ECO_BASE) ECO_BASE_REPORTS=$(ECO_BASE_REPORTS) ECO_BUILD=$(ECO_BUILD)

.PHONY: eco-cones eco eco-route eco-final eco-gds

eco-cones: $(ECO_BUILD)/eco_edits.tcl
eco: $(ECO_BUILD)/11_global_route.odb
eco-route: $(ECO_BUILD)/12_route.odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/eco_edits.tcl: $(ECO_BUILD)/1_synth.v $(ECO_BASE) flow/eco_cones.py
	$(PYTHON_EXE) flow/eco_cones.py --base $(ECO_BASE_NETLIST) --patched $(ECO_BUILD)/1_synth.v \
		--liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_BUILD)/reports/eco_cones.txt

$(ECO_BUILD)/11_global_route.odb: $(ECO_BUILD)/eco_edits.tcl $(ECO_BASE) flow/eco.tcl $(SETTINGS) $(SDC)
	$(ECO_ENV) $(OPENROAD) flow/eco.tcl -log $(ECO_BUILD)/logs/11_eco.log

$(ECO_BUILD)/12_route_raw.odb: $(ECO_BUILD)/11_global_route.odb flow/eco_route.tcl $(SETTINGS) $(SDC)
	$(ECO_ENV) $(OPENROAD_ROUTE) flow/eco_route.tcl -log $(ECO_BUILD)/logs/12_route.log

# The base's stage scripts for the revision, in a copy with the clock wire
# patch applied: its route fix and route clean keep every clock net's wires
# but the joined leaves, and the base's own scripts stay as they are
ECO_FLOW := build/eco/flow
ECO_FLOW_PATCH := eco/clock_wires.patch

$(ECO_FLOW)/applied: $(ECO_FLOW_PATCH) $(wildcard flow/*)
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_FLOW)
	cp -r flow/. $(ECO_FLOW)/
	patch -d $(dir $(ECO_FLOW)) -p1 --forward --no-backup-if-mismatch < $(ECO_FLOW_PATCH)
	touch $@

# Repair, fill and write the revision with the base's stages, run in a
# folder where build/malabo_ftr is the revision's build folder
ECO_STAGE := $(ECO_BUILD)/stage
define eco_stage_folder
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE)/build
	ln -s $(abspath $(ECO_FLOW)) $(ECO_STAGE)/flow
	ln -s $(CURDIR)/constraints $(CURDIR)/design.json $(ECO_STAGE)/
	ln -s $(abspath $(ECO_BUILD)) $(ECO_STAGE)/build/$(DESIGN)
endef

# The base's route fix on the revision's route: slew misses of the new and
# old nets at every sign-off corner, and the router's last markers, with
# the revision's route report and its merged guides
$(ECO_BUILD)/12_route.odb: $(ECO_BUILD)/12_route_raw.odb $(ECO_FLOW)/applied $(SETTINGS) $(SDC)
	$(eco_stage_folder)
	cd $(ECO_STAGE) && ROUTE_FIX_RAW_DRC=build/$(DESIGN)/reports/eco_route_drc.rpt \
		ROUTE_FIX_GUIDE=build/$(DESIGN)/12_route_merged.guide \
		$(OPENROAD_ROUTE) flow/route_fix.tcl -log build/$(DESIGN)/logs/12_route_fix.log

# The base's post-route repair, flavour swaps alone, on the revision's route
.PHONY: eco-route-repair
eco-route-repair: $(ECO_BUILD)/12_route_repair.odb

$(ECO_BUILD)/12_route_clean.odb: $(ECO_BUILD)/12_route.odb $(ECO_FLOW)/applied $(SETTINGS) $(SDC)
	$(eco_stage_folder)
	cd $(ECO_STAGE) && ROUTE_FIX_RAW_DRC=build/$(DESIGN)/reports/eco_route_drc.rpt \
		ROUTE_FIX_GUIDE=build/$(DESIGN)/12_route_merged.guide \
		$(OPENROAD_ROUTE) flow/route_clean.tcl -log build/$(DESIGN)/logs/12_route_clean.log

$(ECO_BUILD)/12_route_repair.odb: $(ECO_BUILD)/12_route_clean.odb $(ECO_FLOW)/applied $(SETTINGS) $(SDC)
	$(eco_stage_folder)
	cd $(ECO_STAGE) && $(OPENROAD_ROUTE) flow/route_repair.tcl -log build/$(DESIGN)/logs/12_route_repair.log

# Hold misses that the flavour swaps left, mended by buffers in front of
# their endpoints and a route of the changed nets. The base's chain does not
# run this stage: its repair met hold in run rel-11's sign-off.
$(ECO_BUILD)/12_route_hold.odb: $(ECO_BUILD)/12_route_repair.odb $(ECO_FLOW)/applied $(SETTINGS) $(SDC)
	$(eco_stage_folder)
	cd $(ECO_STAGE) && $(OPENROAD_ROUTE) flow/route_hold.tcl -log build/$(DESIGN)/logs/12_route_hold.log

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/12_route_hold.odb $(ECO_FLOW)/applied $(SETTINGS) $(SDC)
	$(eco_stage_folder)
	cd $(ECO_STAGE) && FINAL_ROUTE=12_route_hold.odb $(OPENROAD) flow/final.tcl -log build/$(DESIGN)/logs/13_final.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(KLAYOUT_TECH) $(ECO_BUILD)/final.def $@ $(GDS_INPUTS) 2>&1 | tee $(ECO_BUILD)/logs/14_gds.log; exit $${PIPESTATUS[0]}

# The except list of the revision's [frozen] table: the edit's own list
# (frozen_except.toml) and the base cells that the route fix or route clean
# stage sized and moved, found by comparing the ECO's route with the route
# after both stages. Written again before each sign-off of the revision.
.PHONY: eco-except
eco-except:
	$(ECO_ENV) $(OPENROAD) flow/eco_except.tcl -log $(ECO_BUILD)/logs/eco_except.log

# The own checks on the revision's database
# ECO_ODB can name an earlier stage of the revision while you work on it.
ECO_ODB ?= $(ECO_BUILD)/final.odb
ECO_OWN_CHECKS := check-eco-final check-eco-grid check-eco-clock-wires check-eco-scan-shift check-eco-x-reset check-eco-clocks

.PHONY: check-eco-final check-eco-grid check-eco-grid-fault check-eco-clock-wires check-eco-clock-wires-fault check-eco-scan-shift check-eco-scan-shift-fault check-eco-x-reset check-eco-clocks eco-own-checks

check-eco-final:
	CHECK_ODB=$(ECO_ODB) CHAIN_REPORT=$(ECO_BUILD)/reports/scan_chains.txt CHECK_FLOORPLAN=$(ECO_BASE_REPORTS)/floorplan.txt \
		$(OPENROAD) scripts/check_floorplan.tcl

# The power grid of the revision against the base's, every supply shape on
# every layer: signoff's [frozen] layers compare all wires of a layer, and
# the ECO routes signal wires anew on M1 to M7, where the grid also lies
ECO_GRID := $(ECO_BUILD)/grid

define eco_grid_compare
	GRID_ODB=$(ECO_BASE) GRID_DUMP=$(ECO_GRID)/base.txt $(OPENROAD) scripts/dump_grid.tcl -log $(ECO_GRID)/base.log
	GRID_ODB=$(1) GRID_DUMP=$(2) $(OPENROAD) scripts/dump_grid.tcl -log $(2:.txt=.log)
	@tail -1 $(ECO_GRID)/base.txt | sed 's/^#/base:/'
	@tail -1 $(2) | sed 's/^#/revision:/'
endef

check-eco-grid:
	@mkdir -p $(ECO_GRID)
	$(call eco_grid_compare,$(ECO_ODB),$(ECO_GRID)/revision.txt)
	@if cmp -s $(ECO_GRID)/base.txt $(ECO_GRID)/revision.txt; then \
		echo "check-eco-grid: the revision's supply shapes equal the base's"; \
	else \
		diff $(ECO_GRID)/base.txt $(ECO_GRID)/revision.txt | head -20; \
		echo "check-eco-grid: FAIL, the revision's supply shapes differ from the base's"; exit 1; \
	fi

# Seen to fail: one M3 stripe piece added to VDD
check-eco-grid-fault:
	@mkdir -p $(ECO_GRID)
	CHECK_ODB=$(ECO_ODB) FAULT_ODB=$(ECO_GRID)/fault.odb $(OPENROAD) tests/faults/extra_grid_shape.tcl
	$(call eco_grid_compare,$(ECO_GRID)/fault.odb,$(ECO_GRID)/fault.txt)
	@if cmp -s $(ECO_GRID)/base.txt $(ECO_GRID)/fault.txt; then \
		echo "check-eco-grid passed a grid with an added stripe"; exit 1; \
	elif [ "$$(diff $(ECO_GRID)/base.txt $(ECO_GRID)/fault.txt | grep -c '^>')" = 2 ] && \
		diff $(ECO_GRID)/base.txt $(ECO_GRID)/fault.txt | grep -q '^> VDD STRIPE M3 '; then \
		diff $(ECO_GRID)/base.txt $(ECO_GRID)/fault.txt | grep '^>'; echo "check-eco-grid caught the added stripe"; \
	else \
		diff $(ECO_GRID)/base.txt $(ECO_GRID)/fault.txt | head; echo "check-eco-grid failed for another reason"; exit 1; \
	fi

# The clock wires of the revision against the base's, every shape of every
# clock net but the leaves that new flops join: signoff's [frozen]
# clock_tree compares the tree's cells, places and sinks, not its wires
ECO_CLOCK_WIRES := $(ECO_BUILD)/clock_wires

define eco_clock_wires_compare
	@mkdir -p $(2)
	CLOCK_WIRES_BASE=$(ECO_BASE) CLOCK_WIRES_ODB=$(1) CLOCK_WIRES_DIR=$(2) $(OPENROAD) scripts/dump_clock_wires.tcl -log $(2)/dump.log
	@tail -1 $(2)/base.txt | sed 's/^#/base:/'
	@tail -1 $(2)/revision.txt | sed 's/^#/revision:/'
endef

check-eco-clock-wires:
	$(call eco_clock_wires_compare,$(ECO_ODB),$(ECO_CLOCK_WIRES))
	@if cmp -s $(ECO_CLOCK_WIRES)/base.txt $(ECO_CLOCK_WIRES)/revision.txt; then \
		echo "check-eco-clock-wires: the revision's clock wires equal the base's, but for the leaves $$(tr '\n' ' ' < $(ECO_CLOCK_WIRES)/leaves.txt)"; \
	else \
		diff $(ECO_CLOCK_WIRES)/base.txt $(ECO_CLOCK_WIRES)/revision.txt | head -20; \
		echo "check-eco-clock-wires: FAIL, $$(diff $(ECO_CLOCK_WIRES)/base.txt $(ECO_CLOCK_WIRES)/revision.txt | grep -c '^[<>] [^#]') clock wire shapes differ from the base's"; exit 1; \
	fi

# Seen to fail: one M4 piece added to a clock leaf of the base
check-eco-clock-wires-fault:
	@mkdir -p $(ECO_CLOCK_WIRES)/fault
	CHECK_ODB=$(ECO_BASE) FAULT_ODB=$(ECO_CLOCK_WIRES)/fault/fault.odb $(OPENROAD) tests/faults/extra_clock_wire.tcl
	$(call eco_clock_wires_compare,$(ECO_CLOCK_WIRES)/fault/fault.odb,$(ECO_CLOCK_WIRES)/fault)
	@if cmp -s $(ECO_CLOCK_WIRES)/fault/base.txt $(ECO_CLOCK_WIRES)/fault/revision.txt; then \
		echo "check-eco-clock-wires passed a clock net with an added wire"; exit 1; \
	elif [ "$$(diff $(ECO_CLOCK_WIRES)/fault/base.txt $(ECO_CLOCK_WIRES)/fault/revision.txt | grep -c '^[<>] [^#]')" = 1 ] && \
		diff $(ECO_CLOCK_WIRES)/fault/base.txt $(ECO_CLOCK_WIRES)/fault/revision.txt | grep -q '^> clknet_leaf_10_core_clk M4 '; then \
		diff $(ECO_CLOCK_WIRES)/fault/base.txt $(ECO_CLOCK_WIRES)/fault/revision.txt | grep '^[<>]'; echo "check-eco-clock-wires caught the added clock wire"; \
	else \
		diff $(ECO_CLOCK_WIRES)/fault/base.txt $(ECO_CLOCK_WIRES)/fault/revision.txt | head; echo "check-eco-clock-wires failed for another reason"; exit 1; \
	fi

check-eco-scan-shift:
	scripts/gate_simulation.sh scan-shift $(ECO_ODB) $(ECO_BUILD)/gatesim $(ECO_BUILD)/reports/scan_chains.txt

check-eco-scan-shift-fault:
	@mkdir -p $(ECO_BUILD)/fault
	CHECK_ODB=$(ECO_ODB) FAULT_ODB=$(ECO_BUILD)/fault/scan_shift.odb SCAN_ORDER=$(ECO_BUILD)/reports/scan_order.txt $(OPENROAD) tests/faults/swap_scan_inputs.tcl
	@if scripts/gate_simulation.sh scan-shift $(ECO_BUILD)/fault/scan_shift.odb $(ECO_BUILD)/fault/gatesim $(ECO_BUILD)/reports/scan_chains.txt > $(ECO_BUILD)/fault/scan_shift.log 2>&1; then \
		echo "the scan shift simulation passed swapped scan inputs on the revision"; exit 1; \
	elif grep -q "^FAIL chain 3: pattern back after" $(ECO_BUILD)/fault/scan_shift.log && [ $$(grep -c "^FAIL chain" $(ECO_BUILD)/fault/scan_shift.log) -eq 1 ]; then \
		grep "^FAIL chain" $(ECO_BUILD)/fault/scan_shift.log; echo "the scan shift simulation caught the swapped scan inputs on the revision"; \
	else \
		cat $(ECO_BUILD)/fault/scan_shift.log; echo "the scan shift simulation failed for another reason"; exit 1; \
	fi

check-eco-x-reset:
	scripts/gate_simulation.sh x-reset $(ECO_ODB) $(ECO_BUILD)/gatesim

check-eco-clocks:
	@mkdir -p $(ECO_BUILD)/logs
	@failed=0; \
	for corner in SS FF; do \
		CLOCK_ODB=$(ECO_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
			$(OPENROAD) scripts/check_clocks.tcl -log $(ECO_BUILD)/logs/check_clocks_$$corner.log || failed=1; \
	done; \
	exit $$failed

eco-own-checks:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the revision failed:$$failed"; exit 1; fi

# Sign-off of the revision: its flow from the base's final database to GDS,
# its own checks, then every check of the sign-off run
.PHONY: signoff-eco
signoff-eco: $(ECO_BUILD)/final.gds eco-source
	@$(MAKE) --no-print-directory eco-except || { echo "make signoff-eco: the [frozen] except list could not be written"; exit 1; }
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "== signoff run $(ECO_CONFIG)"; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --record || failed="$$failed signoff-run"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: every step passed"
