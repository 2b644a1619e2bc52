# Measurement scripts on real inputs and on bad ones

# Run from the repository's root: make -f tests/measure/Makefile check|faults.
# check needs a database after clock tree synthesis; faults needs the check's
# power dumps as well, since one bad input swaps them.

SHELL := /bin/bash
THREADS ?= 2
BUILD ?= build/orb
WORK ?= build/measure

# real inputs
ODB ?= $(BUILD)/cts/orb_top.odb
SPEF ?=
NETLIST ?= $(BUILD)/synth/orb_top.v
POWER_SPEF ?=
POWER_CORNER ?= typical
# extra options of tools/measure_power.py, such as --workload-window START END
POWER_ARGS ?=
VARS ?= $(BUILD)/synth/orfs_vars.tcl
SYNTH_STAT ?= $(BUILD)/synth/synth_stat.txt

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD = openroad -no_init -no_splash -exit
MEASURE_CLOCK = ORB_BUILD=$(BUILD) ORB_THREADS=$(THREADS) MEASURE_SPEF=$(SPEF) $(OPENROAD) tools/measure_clock.tcl
MEASURE_AREA = openroad -python -exit tools/measure_area.py
MEASURE_SYNTH = python3 tools/measure_synth.py
CLOCK_BUDGET = ORB_BUILD=$(BUILD) ORB_THREADS=$(THREADS) MEASURE_SPEF=$(SPEF) $(OPENROAD) tools/clock_budget.tcl
MEASURE_POWER = python3 tools/measure_power.py --vars $(VARS) --corner $(POWER_CORNER) --threads $(THREADS)

.PHONY: check check-clock check-budget check-area check-synth check-power faults fault-clock fault-budget fault-area fault-synth fault-power

check: check-clock check-budget check-area check-synth check-power

check-clock:
	mkdir -p $(WORK)
	MEASURE_ODB=$(ODB) $(MEASURE_CLOCK) 2>&1 | tee $(WORK)/clock.log; test $${PIPESTATUS[0]} -eq 0

# every stage of the distribution against its line of the insertion budget
check-budget:
	mkdir -p $(WORK)
	MEASURE_ODB=$(ODB) $(CLOCK_BUDGET) 2>&1 | tee $(WORK)/clock_budget.log; test $${PIPESTATUS[0]} -eq 0

check-area:
	mkdir -p $(WORK)
	$(MEASURE_AREA) $(ODB) 2>&1 | tee $(WORK)/area.log; test $${PIPESTATUS[0]} -eq 0

check-synth:
	mkdir -p $(WORK)
	$(MEASURE_SYNTH) $(SYNTH_STAT) 2>&1 | tee $(WORK)/synth.log; test $${PIPESTATUS[0]} -eq 0

check-power:
	mkdir -p $(WORK)/power
	$(MEASURE_POWER) --netlist $(NETLIST) --spef "$(POWER_SPEF)" --work $(WORK)/power $(POWER_ARGS) 2>&1 \
	  | tee $(WORK)/power.log; test $${PIPESTATUS[0]} -eq 0

# A fault passes when the script exits non-zero, prints MEASURE FAIL and names the cause.
# expect_fail: log file, cause (grep -E pattern), command
define expect_fail
	! $(3) > $(1) 2>&1
	grep -q '^MEASURE FAIL$$' $(1)
	grep -qE '$(2)' $(1)
	echo "fault seen: $(notdir $(1)): $$(grep -E '$(2)' $(1) | head -1)"
endef

FAULTS = $(WORK)/faults

faults: fault-clock fault-budget fault-area fault-synth fault-power
	echo "faults: every script failed on its bad inputs"

fault-clock:
	mkdir -p $(FAULTS)
	test -f $(ODB)
	MEASURE_ODB=$(ODB) MEASURE_FAULT_ODB=$(FAULTS)/clock_late_root.odb \
	  $(OPENROAD) tests/cases/measure/clock_late_root.tcl > $(FAULTS)/clock_late_root_build.log 2>&1
	$(call expect_fail,$(FAULTS)/clock_late_root.log,clk insertion [0-9.]+ ps over the limit,MEASURE_ODB=$(FAULTS)/clock_late_root.odb $(MEASURE_CLOCK))
	$(call expect_fail,$(FAULTS)/clock_missing.log,missing file,MEASURE_ODB=$(FAULTS)/missing.odb $(MEASURE_CLOCK))

# the late core gate of fault-clock's database, and a missing database
fault-budget: fault-clock
	$(call expect_fail,$(FAULTS)/budget_late_root.log,clk insertion [0-9.]+ ps over the limit,MEASURE_ODB=$(FAULTS)/clock_late_root.odb $(CLOCK_BUDGET))
	$(call expect_fail,$(FAULTS)/budget_missing.log,missing file,MEASURE_ODB=$(FAULTS)/missing.odb $(CLOCK_BUDGET))

fault-area:
	mkdir -p $(FAULTS)
	test -f $(ODB)
	openroad -python -exit tests/cases/measure/area_slvt.py $(ODB) $(FAULTS)/area_slvt.odb > $(FAULTS)/area_slvt_build.log 2>&1
	$(call expect_fail,$(FAULTS)/area_slvt.log,SLVT share [0-9.]+% of cells is over the limit,$(MEASURE_AREA) $(FAULTS)/area_slvt.odb)
	$(call expect_fail,$(FAULTS)/area_missing.log,missing file,$(MEASURE_AREA) $(FAULTS)/missing.odb)

# The report with 99,999 more inverters, without its whole-design section,
# and missing.
fault-synth:
	mkdir -p $(FAULTS)
	test -f $(SYNTH_STAT)
	sed '/=== design hierarchy ===/a\    99999   1.0   INVx1_ASAP7_75t_R' $(SYNTH_STAT) > $(FAULTS)/synth_stat_large.txt
	$(call expect_fail,$(FAULTS)/synth_large.log,[0-9]+ synthesized cells are over the limit,$(MEASURE_SYNTH) $(FAULTS)/synth_stat_large.txt)
	sed '/=== design hierarchy ===/,$$d' $(SYNTH_STAT) > $(FAULTS)/synth_stat_cut.txt
	$(call expect_fail,$(FAULTS)/synth_cut.log,no design hierarchy section,$(MEASURE_SYNTH) $(FAULTS)/synth_stat_cut.txt)
	$(call expect_fail,$(FAULTS)/synth_missing.log,missing file,$(MEASURE_SYNTH) $(FAULTS)/missing.txt)

# The idle window's activity given as full load too makes the ratio 100%.
fault-power:
	mkdir -p $(FAULTS)
	test -f $(WORK)/power/idle_window.saif
	$(call expect_fail,$(FAULTS)/power_idle_as_load.log,idle power 100.00% of full load is over the limit,$(MEASURE_POWER) --netlist $(NETLIST) --work $(FAULTS)/power --workload-saif $(WORK)/power/idle_window.saif --idle-saif $(WORK)/power/idle_window.saif)
	$(call expect_fail,$(FAULTS)/power_missing.log,missing file,$(MEASURE_POWER) --netlist $(FAULTS)/missing.v --work $(FAULTS)/power)
