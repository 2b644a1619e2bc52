# ORB keypoint extractor build

# Every stage writes build/orb/<stage>/ and is redone when the content of its
# inputs changes. A stage's key is a hash of its input files and settings,
# chained from the stage before, and its stamp file is named after the key.
# The checkout is laid anew for each session, so file dates would rebuild all.

SHELL := /bin/bash

THREADS ?= 8
BUILD ?= build/orb
DESIGN_JSON ?= design.json
export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place scan cts grt drt eco final gds views handoff signoff scan-test scan-test-faults measure measure-faults early floorplan-check floorplan-check-faults clean \
  ci test model-test cases-check units function paths picture

all: handoff

# content keys
key = $(shell (sha256sum $(1); echo '$(2)') | sha256sum | cut -c1-16)
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# Flops map to DFFHQN, whose scan twin SDFH replaces them later; DFFHQx4 has
# none. The platform assigns DONT_USE_CELLS itself, so it is set on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SYNTH_KEY := $(call key,$(DESIGN_JSON) $(design_files) flow/config.mk,$(DONT_USE))
FLOORPLAN_KEY := $(call key,flow/setup.tcl flow/floorplan.tcl,$(SYNTH_KEY))
PDN_KEY := $(call key,flow/setup.tcl flow/pdn.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,flow/setup.tcl flow/place.tcl flow/orb_func.sdc,$(PDN_KEY))
SCAN_KEY := $(call key,flow/setup.tcl flow/scan.tcl,$(PLACE_KEY))
CTS_KEY := $(call key,flow/setup.tcl flow/corners.tcl flow/cts.tcl flow/orb_func.sdc,$(SCAN_KEY))
GRT_KEY := $(call key,flow/setup.tcl flow/corners.tcl flow/grt.tcl flow/orb_func.sdc,$(CTS_KEY))
DRT_KEY := $(call key,flow/setup.tcl flow/corners.tcl flow/drt.tcl,$(GRT_KEY))
ECO_KEY := $(call key,flow/setup.tcl flow/corners.tcl flow/eco.tcl flow/orb_func.sdc,$(DRT_KEY))
# The final stage reads the ECO stage's database; FINAL_FROM=drt takes the
# detailed route's instead, for a run whose ECO stage is left out.
FINAL_FROM ?= eco
FROM_KEY := $(if $(filter drt,$(FINAL_FROM)),$(DRT_KEY),$(ECO_KEY))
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
	$(OPENROAD_STAGE) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log; test $${PIPESTATUS[0]} -eq 0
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

handoff: gds views

# Shift test of every scan chain on the final netlist, and the same test seen
# to fail on a netlist with broken chains (Icarus, about 70 minutes each).
scan-test: final
	$(MAKE) -C tests/scan run NETLIST=$(BUILD)/final/orb_top.v CHAINS=$(BUILD)/scan/chains.json BUILD=$(BUILD)/scan-test

scan-test-faults: final
	$(MAKE) -C tests/scan faults NETLIST=$(BUILD)/final/orb_top.v CHAINS=$(BUILD)/scan/chains.json BUILD=$(BUILD)/scan-test

# The project's measurements of the final database: clock insertion and skew,
# utilization and threshold-voltage mix, idle-to-full-load power ratio; and
# each script seen to fail on its bad input.
MEASURE = $(MAKE) -f tests/measure/Makefile BUILD=$(BUILD) WORK=$(BUILD)/measure THREADS=$(THREADS) \
  ODB=$(BUILD)/final/orb_top.odb SPEF=$(BUILD)/final/orb_top.spef \
  NETLIST=$(BUILD)/final/orb_top.v POWER_SPEF=$(BUILD)/final/orb_top.spef

measure: final
	$(MEASURE) check

measure-faults: final
	$(MEASURE) faults

# the whole sign-off run on the routed design, both modes, every corner;
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: handoff
	$(SIGNOFF) run signoff/orb.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/whole

# constraints and taps of the placed database, before routing
early: place
	$(SIGNOFF) run signoff/orb.toml -j $(THREADS) --early $(BUILD)/place/orb_top.odb --out $(BUILD)/signoff/early

# floorplan targets of the placed database and the flow's settings
CHECK_FLOORPLAN = openroad -python -exit tools/check_floorplan.py \
  $(BUILD)/floorplan/orb_top.odb

floorplan-check: place
	$(CHECK_FLOORPLAN) $(BUILD)/place/orb_top.odb flow/setup.tcl

# The check must fail on a database with known faults, and name each one.
floorplan-check-faults: place
	mkdir -p $(BUILD)/check
	ORB_BUILD=$(BUILD) openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl \
	  | grep '^fault:' | cut -d' ' -f2 > $(BUILD)/check/faults.txt
	! $(CHECK_FLOORPLAN) $(BUILD)/check/faults.odb flow/setup.tcl > $(BUILD)/check/faults.log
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

test: model-test cases-check units function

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
