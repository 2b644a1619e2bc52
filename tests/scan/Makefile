# Scan chain flush test

ROOT := $(abspath ../..)
SHELL := /bin/bash

NETLIST ?= build/orb/final/orb_top.v
CHAINS ?= build/orb/scan/chains.json
BUILD ?= build/scan
SIM ?= icarus
THREADS ?= 2
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FAULTS ?= $(ROOT)/tests/cases/scan_faults/faults.txt

# paths given from the repository root
path = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))
netlist := $(call path,$(NETLIST))
chains := $(call path,$(CHAINS))
build := $(call path,$(BUILD))
cells := $(build)/cells.v

MACROS := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeram7_2048x39.v \
  $(ROOT)/tb/models/fakeram_256x64.v $(ROOT)/tb/models/fakeram7_64x256.v

.PHONY: all run faults

all: run

# kit cell models for the simulator, made at run time
$(cells): cell_models.py
	@mkdir -p $(build)
	@$(PYTHON) cell_models.py --platform $(FLOW_HOME)/platforms/asap7 --out $@

# Build and run the bench on one netlist (netlist, folder). The run's log
# ends with its verdict, which the caller checks.
ifeq ($(SIM),icarus)
define flush
	@mkdir -p $(2)
	@$(PYTHON) scan_params.py --chains $(chains) --netlist $(1) --out $(2)
	@echo "scan: building $(2)/sim with Icarus"
	@iverilog -g2012 -o $(2)/sim -s scan_tb -I $(2) scan_tb.sv $(1) $(cells) $(MACROS) \
	  > $(2)/build.log 2>&1 || (tail -30 $(2)/build.log; exit 1)
	@set -o pipefail; time vvp -n $(2)/sim | tee $(2)/sim.log
endef
else ifeq ($(SIM),verilator)
define flush
	@mkdir -p $(2)
	@$(PYTHON) scan_params.py --chains $(chains) --netlist $(1) --out $(2)
	@echo "scan: building $(2)/obj/Vscan_tb with Verilator"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb \
	  -I$(2) --Mdir $(2)/obj scan_tb.sv $(1) $(cells) $(MACROS) \
	  > $(2)/build.log 2>&1 || (tail -30 $(2)/build.log; exit 1)
	@set -o pipefail; time $(2)/obj/Vscan_tb | tee $(2)/sim.log
endef
else
$(error SIM must be icarus or verilator)
endif

# Flush every chain of the netlist
run: $(cells)
	$(call flush,$(netlist),$(build)/flush)
	@grep -qx 'BENCH PASS' $(build)/flush/sim.log && ! grep -q 'BENCH FAIL' $(build)/flush/sim.log

# The bench must fail on every broken copy of the netlist, on the chains
# that each fault names and on no other.
faults: $(cells)
	@grep -v '^#' $(FAULTS) | grep -v '^\s*$$' > $(build)/faults.txt
	@while read -r name chains edits; do \
	  echo "scan: fault $$name, $$edits, chains $$chains to fail"; \
	  mkdir -p $(build)/faults/$$name; \
	  $(PYTHON) break_chain.py --chains $(chains) --netlist $(netlist) \
	    --out $(build)/faults/$$name/orb_top.v $$edits || exit 1; \
	  $(MAKE) --no-print-directory flush-one FLUSH_NETLIST=$(build)/faults/$$name/orb_top.v \
	    FLUSH_DIR=$(build)/faults/$$name || exit 1; \
	  $(PYTHON) check_faults.py --log $(build)/faults/$$name/sim.log --expect $$chains || exit 1; \
	done < $(build)/faults.txt
	@echo "scan: every fault seen"

.PHONY: flush-one
flush-one:
	$(call flush,$(FLUSH_NETLIST),$(FLUSH_DIR))
