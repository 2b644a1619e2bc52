# ORB keypoint extractor build

# Every stage writes build/orb/<stage>/ and is redone when the content of its
# inputs changes. A stage's key is a hash of its input files and settings,
# chained from the stage before, and its stamp file is named after the key.
# The checkout is laid anew for each session, so file dates would rebuild all.

SHELL := /bin/bash

THREADS ?= 8
BUILD ?= build/orb

# The sign-off run reads the final database and the netlists from build/orb
# (signoff/orb.toml), whatever BUILD is: run 14's make signoff with
# BUILD=build failed 24 of its checks on missing files.
ifneq ($(filter signoff signoff-run,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build/orb)
$(error signoff: signoff/orb.toml reads build/orb, but BUILD is $(BUILD))
endif
endif
DESIGN_JSON ?= design.json
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place scan cts grt drt eco via-repair final gds views port-sdc handoff handoff-check handoff-faults pin-map signoff signoff-run scan-test scan-test-faults scan-test-cts measure measure-faults early floorplan-check floorplan-check-faults clean \
  ci test model-test cases-check units function paths picture

all: handoff

# content keys
key = $(shell (sha256sum $(1); echo '$(2)') | sha256sum | cut -c1-16)
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# Flops map to DFFHQN, whose scan twin SDFH replaces them later; DFFHQx4 has
# none. The platform assigns DONT_USE_CELLS itself, so it is set on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SYNTH_KEY := $(call key,$(DESIGN_JSON) $(design_files) flow/config.mk,$(DONT_USE))
FLOORPLAN_KEY := $(call key,flow/setup.tcl flow/floorplan.tcl signoff/orb.limits.toml,$(SYNTH_KEY))
PDN_KEY := $(call key,flow/setup.tcl flow/pdn.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,flow/setup.tcl flow/place.tcl flow/orb_func.sdc,$(PDN_KEY))
SCAN_KEY := $(call key,flow/setup.tcl flow/scan_order.tcl flow/scan.tcl,$(PLACE_KEY))
CTS_KEY := $(call key,flow/setup.tcl flow/corners.tcl flow/scan_order.tcl flow/cts.tcl flow/orb_func.sdc,$(SCAN_KEY))
GRT_KEY := $(call key,flow/setup.tcl flow/corners.tcl flow/grt.tcl flow/orb_func.sdc,$(CTS_KEY))
DRT_KEY := $(call key,flow/setup.tcl flow/corners.tcl flow/drt.tcl,$(GRT_KEY))
ECO_KEY := $(call key,flow/setup.tcl flow/corners.tcl flow/eco.tcl flow/orb_func.sdc,$(DRT_KEY))
VIA_REPAIR_KEY := $(call key,flow/setup.tcl flow/via_repair.tcl tools/via_corner_pairs.py flow/orb_func.sdc,$(ECO_KEY))
# The final stage reads the V1 repair's database, made from the ECO stage's;
# FINAL_FROM=eco takes the ECO stage's (repair left out) and FINAL_FROM=drt
# the detailed route's (ECO and repair left out).
FINAL_FROM ?= via_repair
FROM_KEY := $(if $(filter drt,$(FINAL_FROM)),$(DRT_KEY),$(if $(filter eco,$(FINAL_FROM)),$(ECO_KEY),$(VIA_REPAIR_KEY)))
FINAL_KEY := $(call key,flow/setup.tcl flow/corners.tcl flow/final.tcl flow/orb_func.sdc,$(FROM_KEY) $(FINAL_FROM))
GDS_KEY := $(call key,tools/write_gds.py design.json,$(FINAL_KEY))
VIEWS_KEY := $(call key,flow/setup.tcl flow/views.tcl flow/orb_func.sdc,$(FINAL_KEY))

# synthesis by OpenROAD-flow-scripts
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/orb/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  ORB_DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
  WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)"

synth: $(BUILD)/synth/key-$(SYNTH_KEY)

$(BUILD)/synth/key-$(SYNTH_KEY):
	rm -rf $(ORFS_WORK) $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(ORFS) synth vars
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth/orb_top.v
	cp $(ORFS_WORK)/objects/asap7/orb/base/vars.tcl $(BUILD)/synth/orfs_vars.tcl
	cp $(ORFS_WORK)/reports/asap7/orb/base/synth_stat.txt $(BUILD)/synth/synth_stat.txt
	touch $@

# own stages, each reading the database of the stage before
OPENROAD_STAGE = ORB_BUILD=$(BUILD) ORB_THREADS=$(THREADS) \
  openroad -no_init -no_splash -exit

floorplan: $(BUILD)/floorplan/key-$(FLOORPLAN_KEY)

$(BUILD)/floorplan/key-$(FLOORPLAN_KEY): $(BUILD)/synth/key-$(SYNTH_KEY)
	rm -rf $(BUILD)/floorplan
	mkdir -p $(BUILD)/floorplan
	$(OPENROAD_STAGE) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

pdn: $(BUILD)/pdn/key-$(PDN_KEY)

$(BUILD)/pdn/key-$(PDN_KEY): $(BUILD)/floorplan/key-$(FLOORPLAN_KEY)
	rm -rf $(BUILD)/pdn
	mkdir -p $(BUILD)/pdn
	$(OPENROAD_STAGE) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

place: $(BUILD)/place/key-$(PLACE_KEY)

$(BUILD)/place/key-$(PLACE_KEY): $(BUILD)/pdn/key-$(PDN_KEY)
	rm -rf $(BUILD)/place
	mkdir -p $(BUILD)/place
	$(OPENROAD_STAGE) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

scan: $(BUILD)/scan/key-$(SCAN_KEY)

$(BUILD)/scan/key-$(SCAN_KEY): $(BUILD)/place/key-$(PLACE_KEY)
	rm -rf $(BUILD)/scan
	mkdir -p $(BUILD)/scan
	$(OPENROAD_STAGE) flow/scan.tcl 2>&1 | tee $(BUILD)/scan/scan.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

cts: $(BUILD)/cts/key-$(CTS_KEY)

$(BUILD)/cts/key-$(CTS_KEY): $(BUILD)/scan/key-$(SCAN_KEY)
	rm -rf $(BUILD)/cts
	mkdir -p $(BUILD)/cts
	ORB_CTS_PHASE=tree $(OPENROAD_STAGE) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts_tree.log; test $${PIPESTATUS[0]} -eq 0
	ORB_CTS_PHASE=repair $(OPENROAD_STAGE) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

grt: $(BUILD)/grt/key-$(GRT_KEY)

$(BUILD)/grt/key-$(GRT_KEY): $(BUILD)/cts/key-$(CTS_KEY)
	rm -rf $(BUILD)/grt
	mkdir -p $(BUILD)/grt
	$(OPENROAD_STAGE) flow/grt.tcl 2>&1 | tee $(BUILD)/grt/grt.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

drt: $(BUILD)/drt/key-$(DRT_KEY)

$(BUILD)/drt/key-$(DRT_KEY): $(BUILD)/grt/key-$(GRT_KEY)
	rm -rf $(BUILD)/drt
	mkdir -p $(BUILD)/drt
	$(OPENROAD_STAGE) flow/drt.tcl 2>&1 | tee $(BUILD)/drt/drt.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# repair of the routed database on its extracted parasitics
eco: $(BUILD)/eco/key-$(ECO_KEY)

$(BUILD)/eco/key-$(ECO_KEY): $(BUILD)/drt/key-$(DRT_KEY)
	rm -rf $(BUILD)/eco
	mkdir -p $(BUILD)/eco
	$(OPENROAD_STAGE) flow/eco.tcl 2>&1 | tee $(BUILD)/eco/eco.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# V1 corner spacing that the router cannot see (flow/via_repair.tcl): the
# pairs of the ECO stage's database, their repair, and no pair after it
VIA_PAIRS = openroad -python -exit tools/via_corner_pairs.py

via-repair: $(BUILD)/via_repair/key-$(VIA_REPAIR_KEY)

$(BUILD)/via_repair/key-$(VIA_REPAIR_KEY): $(BUILD)/eco/key-$(ECO_KEY)
	rm -rf $(BUILD)/via_repair
	mkdir -p $(BUILD)/via_repair
	$(VIA_PAIRS) $(BUILD)/eco/orb_top.odb $(BUILD)/via_repair/pairs_before.txt 2>&1 | tee $(BUILD)/via_repair/pairs_before.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD_STAGE) flow/via_repair.tcl 2>&1 | tee $(BUILD)/via_repair/via_repair.log; test $${PIPESTATUS[0]} -eq 0
	$(VIA_PAIRS) $(BUILD)/via_repair/orb_top.odb $(BUILD)/via_repair/pairs_after.txt --expect-none 2>&1 | tee $(BUILD)/via_repair/pairs_after.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

final: $(BUILD)/final/key-$(FINAL_KEY)

$(BUILD)/final/key-$(FINAL_KEY): $(BUILD)/$(FINAL_FROM)/key-$(FROM_KEY)
	rm -rf $(BUILD)/final
	mkdir -p $(BUILD)/final
	ORB_FINAL_FROM=$(FINAL_FROM) $(OPENROAD_STAGE) flow/final.tcl 2>&1 | tee $(BUILD)/final/final.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# GDS of the final database, with the platform's cell layouts
PYTHON_EXE ?= python3

gds: $(BUILD)/final/gds-key-$(GDS_KEY)

$(BUILD)/final/gds-key-$(GDS_KEY): $(BUILD)/final/key-$(FINAL_KEY)
	rm -f $(BUILD)/final/gds-key-*
	ORB_BUILD=$(BUILD) $(PYTHON_EXE) tools/write_gds.py $(BUILD)/final/orb_top.odb $(BUILD)/final/orb_top.gds 2>&1 | tee $(BUILD)/final/gds.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# hand-off views, one openroad session for each corner
VIEW_CORNERS = slow fast typ

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(corner)-key-$(VIEWS_KEY))

$(BUILD)/views/%-key-$(VIEWS_KEY): $(BUILD)/final/key-$(FINAL_KEY)
	mkdir -p $(BUILD)/views
	rm -f $(BUILD)/views/$*-key-*
	ORB_CORNER=$* $(OPENROAD_STAGE) flow/views.tcl 2>&1 | tee $(BUILD)/views/$*.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# Integration constraints of each mode, naming ports only, with the mean
# clock arrivals of every corner's views.
PORT_SDC_KEY := $(call key,tools/write_port_sdc.py flow/integration_func.sdc flow/integration_shift.sdc,$(VIEWS_KEY))
PORT_SDC_MODES = func shift

port-sdc: $(BUILD)/views/sdc-key-$(PORT_SDC_KEY)

$(BUILD)/views/sdc-key-$(PORT_SDC_KEY): $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(corner)-key-$(VIEWS_KEY))
	rm -f $(BUILD)/views/sdc-key-*
	# Remove the flow's SDC that earlier views carried: it names internal pins.
	rm -f $(BUILD)/views/orb_top.sdc
	for mode in $(PORT_SDC_MODES); do \
	  python3 tools/write_port_sdc.py flow/integration_$$mode.sdc $(BUILD)/views $(BUILD)/views/orb_top_$$mode.sdc || exit 1; \
	done
	touch $@

# Checks of the hand-off views against the database and the RTL, each
# printing a PASS or FAIL line; the Liberty check's tables go to the views
# folder. handoff-faults shows each check failing on bad copies.
HANDOFF = $(BUILD)/handoff
VIEW_STAMPS = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(corner)-key-$(VIEWS_KEY))
MACRO_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_2048x39.v tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
INVENTORY_KEY := $(call key,tools/db_inventory.py tools/rtl_ports.py rtl/orb_top.sv rtl/orb_pkg.sv,$(FINAL_KEY))
GDS_CHECK_KEY := $(call key,tools/check_gds.py,$(INVENTORY_KEY) $(GDS_KEY))
LEF_CHECK_KEY := $(call key,tools/check_lef.py flow/setup.tcl,$(INVENTORY_KEY) $(VIEWS_KEY))
NETLIST_CHECK_KEY := $(call key,tools/check_netlist.py tests/scan/cell_models.py $(MACRO_MODELS),$(INVENTORY_KEY) $(VIEWS_KEY))
SPEF_CHECK_KEY := $(call key,tools/check_spef.tcl,$(INVENTORY_KEY) $(VIEWS_KEY))
BLOCK_TIMING_KEY := $(call key,tools/block_timing.tcl tools/port_timing.tcl flow/setup.tcl flow/orb_func.sdc,$(VIEWS_KEY))
LIBERTY_CHECK_KEY := $(call key,tools/check_liberty.tcl tools/port_timing.tcl,$(INVENTORY_KEY) $(BLOCK_TIMING_KEY))
SDC_CHECK_KEY := $(call key,tools/check_sdc.tcl design.json,$(INVENTORY_KEY) $(PORT_SDC_KEY))
HANDOFF_ENV = ORB_BUILD=$(BUILD) ORB_VIEWS=$(BUILD)/views ORB_WORK=$(HANDOFF)
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
STA = sta -no_init -no_splash -exit

# Run a check (name, command) into its log; it passes on exit 0 with a PASS line and no FAIL line.
define handoff_check
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/$(1)-key-*
	set -o pipefail; $(2) 2>&1 | tee $(HANDOFF)/$(1).log
	grep -q ': PASS' $(HANDOFF)/$(1).log && ! grep -q ': FAIL' $(HANDOFF)/$(1).log
endef

# database inventory, RTL port list and the wrapper for timing the model
$(HANDOFF)/inventory-key-$(INVENTORY_KEY): $(BUILD)/final/key-$(FINAL_KEY)
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/inventory-key-*
	openroad -python -exit tools/db_inventory.py $(BUILD)/final/orb_top.odb $(HANDOFF)/inventory.json
	python3 tools/rtl_ports.py --list $(HANDOFF)/ports.txt --wrapper $(HANDOFF)/wrapper.v
	touch $@

$(HANDOFF)/gds-key-$(GDS_CHECK_KEY): $(HANDOFF)/inventory-key-$(INVENTORY_KEY) $(BUILD)/final/gds-key-$(GDS_KEY)
	$(call handoff_check,gds,$(PYTHON_EXE) tools/check_gds.py $(BUILD)/final/orb_top.gds $(HANDOFF)/inventory.json $(KLAYOUT_TECH))
	touch $@

$(HANDOFF)/lef-key-$(LEF_CHECK_KEY): $(HANDOFF)/inventory-key-$(INVENTORY_KEY) $(VIEW_STAMPS)
	$(call handoff_check,lef,python3 tools/check_lef.py $(BUILD)/views/orb_top.lef $(HANDOFF)/inventory.json)
	touch $@

$(HANDOFF)/cells.v: tests/scan/cell_models.py
	mkdir -p $(HANDOFF)
	python3 tests/scan/cell_models.py --platform $(FLOW_HOME)/platforms/asap7 --out $@

$(HANDOFF)/netlist-key-$(NETLIST_CHECK_KEY): $(HANDOFF)/inventory-key-$(INVENTORY_KEY) $(HANDOFF)/cells.v $(VIEW_STAMPS)
	$(call handoff_check,netlist,python3 tools/check_netlist.py --final $(BUILD)/views/orb_top.v \
	  --logic $(BUILD)/views/orb_top_logic.v --inventory $(HANDOFF)/inventory.json --models $(HANDOFF)/cells.v --work $(HANDOFF)/netlist)
	touch $@

$(HANDOFF)/spef-%-key-$(SPEF_CHECK_KEY): $(HANDOFF)/inventory-key-$(INVENTORY_KEY) $(BUILD)/views/%-key-$(VIEWS_KEY)
	$(call handoff_check,spef-$*,ORB_CORNER=$* $(HANDOFF_ENV) $(STA) tools/check_spef.tcl)
	touch $@

# the block's own port timing at each corner, for the Liberty check
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/block-$(corner)-key-$(BLOCK_TIMING_KEY))
$(HANDOFF)/block-%-key-$(BLOCK_TIMING_KEY): $(BUILD)/views/%-key-$(VIEWS_KEY)
	$(call handoff_check,block-$*,ORB_CORNER=$* $(HANDOFF_ENV) $(OPENROAD_STAGE) tools/block_timing.tcl)
	touch $@

$(HANDOFF)/liberty-%-key-$(LIBERTY_CHECK_KEY): $(HANDOFF)/inventory-key-$(INVENTORY_KEY) $(HANDOFF)/block-%-key-$(BLOCK_TIMING_KEY)
	$(call handoff_check,liberty-$*,ORB_CORNER=$* $(HANDOFF_ENV) $(STA) tools/check_liberty.tcl)
	touch $@

$(HANDOFF)/sdc-%-key-$(SDC_CHECK_KEY): $(HANDOFF)/inventory-key-$(INVENTORY_KEY) $(BUILD)/views/sdc-key-$(PORT_SDC_KEY)
	$(call handoff_check,sdc-$*,ORB_ODB=$(BUILD)/final/orb_top.odb ORB_SDC=$(BUILD)/views/orb_top_$*.sdc $(HANDOFF_ENV) \
	  openroad -no_init -no_splash -exit tools/check_sdc.tcl)
	touch $@

HANDOFF_CHECKS = gds lef netlist $(foreach corner,$(VIEW_CORNERS),spef-$(corner) liberty-$(corner)) \
  $(foreach mode,$(PORT_SDC_MODES),sdc-$(mode))

handoff-check: $(HANDOFF)/gds-key-$(GDS_CHECK_KEY) $(HANDOFF)/lef-key-$(LEF_CHECK_KEY) \
  $(HANDOFF)/netlist-key-$(NETLIST_CHECK_KEY) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/spef-$(corner)-key-$(SPEF_CHECK_KEY) $(HANDOFF)/liberty-$(corner)-key-$(LIBERTY_CHECK_KEY)) \
  $(foreach mode,$(PORT_SDC_MODES),$(HANDOFF)/sdc-$(mode)-key-$(SDC_CHECK_KEY))
	for check in $(HANDOFF_CHECKS); do grep -h ': PASS' $(HANDOFF)/$$check.log | tail -1; done
	echo "handoff: every view check passed"

handoff: gds views port-sdc handoff-check

# Each check must fail on a bad copy of its view and name the fault.
# expect_fault: name, cause (grep -E pattern), command
FAULTS = $(HANDOFF)/faults
BREAK = $(PYTHON_EXE) tests/cases/handoff/break_views.py

define expect_fault
	! $(3) > $(FAULTS)/$(1).log 2>&1
	grep -qE '^check_[a-z]+: FAIL' $(FAULTS)/$(1).log
	grep -qE '$(2)' $(FAULTS)/$(1).log
	echo "fault seen: $(1): $$(grep -E '$(2)' $(FAULTS)/$(1).log | head -1)"
endef

handoff-faults: handoff-check
	mkdir -p $(FAULTS)
	$(BREAK) gds $(BUILD)/final/orb_top.gds $(FAULTS)/orb_top.gds
	$(call expect_fault,gds,FAIL labels.* 1 ports without,$(PYTHON_EXE) tools/check_gds.py $(FAULTS)/orb_top.gds $(HANDOFF)/inventory.json $(KLAYOUT_TECH))
	grep -q 'FAIL instances' $(FAULTS)/gds.log && grep -q 'FAIL vias' $(FAULTS)/gds.log
	$(BREAK) lef $(BUILD)/views/orb_top.lef $(FAULTS)/orb_top.lef
	$(call expect_fault,lef,FAIL ports.* 1 missing.* 1 with another direction,python3 tools/check_lef.py $(FAULTS)/orb_top.lef $(HANDOFF)/inventory.json)
	grep -q 'FAIL sides' $(FAULTS)/lef.log
	$(BREAK) netlist $(BUILD)/views/orb_top.v $(FAULTS)/orb_top.v
	$(BREAK) logic $(BUILD)/views/orb_top_logic.v $(FAULTS)/orb_top_logic.v
	$(call expect_fault,netlist,FAIL final/icarus,python3 tools/check_netlist.py --final $(FAULTS)/orb_top.v \
	  --logic $(FAULTS)/orb_top_logic.v --inventory $(HANDOFF)/inventory.json --models $(HANDOFF)/cells.v --work $(FAULTS)/netlist)
	grep -q 'FAIL final/cells' $(FAULTS)/netlist.log && grep -q 'FAIL logic/ports.* 1 missing' $(FAULTS)/netlist.log
	mkdir -p $(FAULTS)/views
	$(BREAK) spef $(BUILD)/views/orb_top_slow.spef $(FAULTS)/views/orb_top_slow.spef
	ln -sf $(abspath $(BUILD)/views/orb_top_logic.v) $(FAULTS)/views/orb_top_logic.v
	$(call expect_fault,spef,[1-9][0-9]* loaded nets unannotated,ORB_CORNER=slow ORB_BUILD=$(BUILD) ORB_VIEWS=$(FAULTS)/views ORB_WORK=$(FAULTS) $(STA) tools/check_spef.tcl)
	cp $(HANDOFF)/ports.txt $(HANDOFF)/wrapper.v $(HANDOFF)/block_slow.txt $(FAULTS)/
	$(BREAK) liberty_pins $(BUILD)/views/orb_top_slow.lib $(FAULTS)/views/orb_top_slow.lib
	$(call expect_fault,liberty-pins,m_axis_tvalid input. RTL output,ORB_CORNER=slow ORB_VIEWS=$(FAULTS)/views ORB_WORK=$(FAULTS) $(STA) tools/check_liberty.tcl)
	$(BREAK) liberty_arcs $(BUILD)/views/orb_top_slow.lib $(FAULTS)/views/orb_top_slow.lib
	$(call expect_fault,liberty-arcs,differ from the block by more than,ORB_CORNER=slow ORB_VIEWS=$(FAULTS)/views ORB_WORK=$(FAULTS) $(STA) tools/check_liberty.tcl)
	$(BREAK) sdc_budget $(BUILD)/views/orb_top_func.sdc $(FAULTS)/budget.sdc
	$(call expect_fault,sdc-budget,m_axis_t.* without a budget|ports without a budget,ORB_ODB=$(BUILD)/final/orb_top.odb ORB_SDC=$(FAULTS)/budget.sdc ORB_BUILD=$(BUILD) ORB_WORK=$(FAULTS) \
	  openroad -no_init -no_splash -exit tools/check_sdc.tcl)
	$(BREAK) sdc_inside $(BUILD)/views/orb_top_func.sdc $(FAULTS)/inside.sdc
	$(call expect_fault,sdc-inside,references inside the block,ORB_ODB=$(BUILD)/final/orb_top.odb ORB_SDC=$(FAULTS)/inside.sdc ORB_BUILD=$(BUILD) ORB_WORK=$(FAULTS) \
	  openroad -no_init -no_splash -exit tools/check_sdc.tcl)
	$(BREAK) sdc_warning $(BUILD)/views/orb_top_func.sdc $(FAULTS)/warning.sdc
	$(call expect_fault,sdc-warning,warnings reading the SDC,ORB_ODB=$(BUILD)/final/orb_top.odb ORB_SDC=$(FAULTS)/warning.sdc ORB_BUILD=$(BUILD) ORB_WORK=$(FAULTS) \
	  openroad -no_init -no_splash -exit tools/check_sdc.tcl)
	echo "handoff-faults: every check failed on its bad copy"

# Pin map of the views' LEF into the integration notes; PIN_MAP_SOURCE names
# the run whose LEF it is.
PIN_MAP_SOURCE ?= the views' LEF

pin-map: views
	python3 tools/pin_map.py $(BUILD)/views/orb_top.lef --update doc/integration.rst --source "$(PIN_MAP_SOURCE)"

# Shift test of every scan chain on the final netlist, and the same test seen
# to fail on a netlist with broken chains (Icarus, about 40 minutes each in
# runs 19 and 20). The clock tree stage stitches the chains again, so its
# chain list is the one of every later stage.
scan-test: final
	$(MAKE) -C tests/scan run NETLIST=$(BUILD)/final/orb_top.v CHAINS=$(BUILD)/cts/chains.json BUILD=$(BUILD)/scan-test

scan-test-faults: final
	$(MAKE) -C tests/scan faults NETLIST=$(BUILD)/final/orb_top.v CHAINS=$(BUILD)/cts/chains.json BUILD=$(BUILD)/scan-test

# The same test on the clock tree stage's netlist.
scan-test-cts: $(BUILD)/cts/orb_top.v
	$(MAKE) -C tests/scan run NETLIST=$(BUILD)/cts/orb_top.v CHAINS=$(BUILD)/cts/chains.json BUILD=$(BUILD)/scan-test-cts

$(BUILD)/cts/orb_top.v: $(BUILD)/cts/key-$(CTS_KEY)
	ORB_STAGE=cts $(OPENROAD_STAGE) flow/netlist.tcl

# Four-state reset test (Icarus) of the RTL and the final netlist: no control
# output unknown after either reset; and the test seen to fail on copies of
# both with the reset of the m_axis_tvalid register removed.
.PHONY: four-state four-state-rtl four-state-faults
FOUR_STATE_BUILD ?= $(BUILD)/four-state
FOUR_STATE = $(MAKE) -C tests/fourstate NETLIST=$(BUILD)/final/orb_top.v BUILD=$(FOUR_STATE_BUILD)

four-state-rtl:
	$(FOUR_STATE) rtl

four-state: final
	$(FOUR_STATE) -k rtl netlist

four-state-faults: final
	$(FOUR_STATE) faults

# The project's measurements of the final database: clock insertion and skew,
# utilization and threshold-voltage mix, idle-to-full-load power ratio; and
# each script seen to fail on its bad input.
MEASURE = $(MAKE) -f tests/measure/Makefile BUILD=$(BUILD) WORK=$(BUILD)/measure THREADS=$(THREADS) \
  ODB=$(BUILD)/final/orb_top.odb SPEF=$(BUILD)/final/orb_top.spef \
  NETLIST=$(BUILD)/final/orb_top.v POWER_SPEF=$(BUILD)/final/orb_top.spef

measure: final
	$(MEASURE) -k check

measure-faults: final
	$(MEASURE) faults

# The whole sign-off run on the routed design, both modes, every corner,
# and the project's own checks of the same database: the four-state test,
# the measurements, the scan shift test and the floorplan check. With
# make -j they run side by side; the sign-off run takes SIGNOFF_THREADS.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= $(THREADS)

signoff-run: handoff
	$(SIGNOFF) run signoff/orb.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/whole

signoff: signoff-run four-state measure scan-test floorplan-check
	@echo "signoff: the sign-off run and the project's own checks passed"

# constraints and taps of the placed database, before routing
early: place
	$(SIGNOFF) run signoff/orb.toml -j $(THREADS) --early $(BUILD)/place/orb_top.odb --out $(BUILD)/signoff/early

# floorplan targets of the placed database and the flow's settings
CHECK_FLOORPLAN = openroad -python -exit tools/check_floorplan.py

floorplan-check: place
	$(CHECK_FLOORPLAN) $(BUILD)/floorplan/orb_top.odb $(BUILD)/place/orb_top.odb flow/setup.tcl signoff/orb.limits.toml

# The check must fail on databases with known faults, and name each one.
floorplan-check-faults: place
	mkdir -p $(BUILD)/check
	ORB_BUILD=$(BUILD) openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl \
	  | grep '^fault:' | cut -d' ' -f2 > $(BUILD)/check/faults.txt
	! $(CHECK_FLOORPLAN) $(BUILD)/check/faults_floorplan.odb $(BUILD)/check/faults.odb flow/setup.tcl signoff/orb.limits.toml \
	  > $(BUILD)/check/faults.log
	grep '^check_floorplan: FAIL' $(BUILD)/check/faults.log
	while read -r item; do grep -qF "FAIL $$item" $(BUILD)/check/faults.log \
	  || { echo "floorplan-check-faults: $$item not found"; exit 1; }; done < $(BUILD)/check/faults.txt
	echo "floorplan-check-faults: every fault found"

clean:
	rm -rf $(BUILD)

# tests of the model, the cases, the units and the function checks
model-test:
	python3 -m pytest -q model/tests

cases-check:
	python3 tools/gen_cases.py --check

units:
	$(MAKE) -C tests/units/frontend all THREADS=$(THREADS)
	$(MAKE) -C tests/units/lists all THREADS=$(THREADS)
	$(MAKE) -C tests/units/backend all THREADS=$(THREADS)
	$(MAKE) -C tests/units/infra check THREADS=$(THREADS)

# a failing check ends the run with SIGNOFF FAIL and exit status 1
function:
	$(SIGNOFF) run signoff/orb.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/function

test: model-test cases-check units four-state-rtl function

# what every landing runs: the tests, then the flow through placement
ci: test floorplan-check floorplan-check-faults early

# worst stall and line-buffer paths of a stage (ORB_STAGE=place by default)
ORB_STAGE ?= place
paths: $(ORB_STAGE)
	ORB_STAGE=$(ORB_STAGE) $(OPENROAD_STAGE) flow/report_paths.tcl 2>&1 | tee $(BUILD)/$(ORB_STAGE)/paths.log; test $${PIPESTATUS[0]} -eq 0

# layout picture of a stage for the README
picture: $(ORB_STAGE)
	ORB_BUILD=$(BUILD) ORB_STAGE=$(ORB_STAGE) ORB_PICTURE=doc/images/orb_$(ORB_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl
