# Scan chain flush test

ROOT := $(abspath ../..)
SHELL := /bin/bash

NETLIST ?= build/orb/final/orb_top.v
CHAINS ?= build/orb/cts/chains.json
BUILD ?= build/scan
SIM ?= icarus
THREADS ?= 2
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FAULTS ?= $(ROOT)/tests/cases/scan_faults/faults.txt

# wall-clock limit of one simulation in seconds, for a hang at one simulated time
TIMEOUT ?= 7200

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
	@set -o pipefail; time timeout $(TIMEOUT) vvp -n $(2)/sim | tee $(2)/sim.log
endef
else ifeq ($(SIM),verilator)
define flush
	@mkdir -p $(2)
	@$(PYTHON) scan_params.py --chains $(chains) --netlist $(1) --out $(2)
	@echo "scan: building $(2)/obj/Vscan_tb with Verilator"
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb \
	  -I$(2) --Mdir $(2)/obj scan_tb.sv $(1) $(cells) $(MACROS) \
	  > $(2)/build.log 2>&1 || (tail -30 $(2)/build.log; exit 1)
	@set -o pipefail; time timeout $(TIMEOUT) $(2)/obj/Vscan_tb | tee $(2)/sim.log
endef
else
$(error SIM must be icarus or verilator)
endif

# Flush every chain of the netlist
run: $(cells)
	$(call flush,$(netlist),$(build)/flush)
	@grep -qx 'BENCH PASS' $(build)/flush/sim.log && ! grep -q 'BENCH FAIL' $(build)/flush/sim.log

# The bench must fail on a copy of the netlist with the listed faults, on
# the chains that they name and on no other.
faults: $(cells)
	@mkdir -p $(build)/faults
	@$(PYTHON) break_chain.py --chains $(chains) --netlist $(netlist) --faults $(FAULTS) \
	  --out $(build)/faults/orb_top.v --expect $(build)/faults/expect.txt
	$(call flush,$(build)/faults/orb_top.v,$(build)/faults)
	@$(PYTHON) check_faults.py --log $(build)/faults/sim.log --expect $$(cat $(build)/faults/expect.txt)
