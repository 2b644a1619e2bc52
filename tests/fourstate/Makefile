# Four-state reset test

ROOT := $(abspath ../..)
SHELL := /bin/bash

NETLIST ?= build/orb/final/orb_top.v
BUILD ?= build/four-state
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# wall-clock limit of one simulation in seconds, for a hang at one simulated time
TIMEOUT ?= 7200

# paths given from the repository root
path = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))
netlist := $(call path,$(NETLIST))
build := $(call path,$(BUILD))
cells := $(build)/cells.v
bench := $(ROOT)/tests/fourstate/fourstate_tb.sv

design_list := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
MACROS := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeram7_2048x39.v \
  $(ROOT)/tb/models/fakeram_256x64.v $(ROOT)/tb/models/fakeram7_64x256.v
ICG := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v

# The faults: the reset line of the register behind m_axis_tvalid taken out
# of a copy of the RTL, and the reset input of the gate in front of the same
# register's D pin tied inactive in a copy of the netlist.
RTL_FAULT_FILE := rtl/orb_kp_out.sv
RTL_FAULT_LINE := out_valid_q <= 1'b0;
FAULT_OUTPUT := m_axis_tvalid

.DELETE_ON_ERROR:
.PHONY: all rtl netlist faults faults-rtl faults-netlist

all: rtl

# kit cell models for the simulator, made at run time
$(cells): $(ROOT)/tests/scan/cell_models.py
	@mkdir -p $(build)
	@$(PYTHON) $(ROOT)/tests/scan/cell_models.py --platform $(FLOW_HOME)/platforms/asap7 --out $@

# Icarus does not read the RTL's unpacked array parameters, so the RTL is
# simulated as Yosys elaborates it (read_slang), with no optimisation.
# Arguments: sources, output file.
define elaborate
	@mkdir -p $(dir $(2))
	@echo "four-state: elaborating $(2) with Yosys"
	@yosys -q -l $(2).log -p "read_verilog -lib $(MACROS) $(ICG); read_slang --top orb_top $(1); \
	  hierarchy -top orb_top; bwmuxmap; write_verilog -noattr $(2)" > /dev/null || (tail -30 $(2).log; exit 1)
endef

# Build and run the bench (design files, folder); the log ends with the verdict
define simulate
	@mkdir -p $(2)
	@echo "four-state: building $(2)/sim with Icarus"
	@iverilog -g2012 -o $(2)/sim -s fourstate_tb $(bench) $(1) > $(2)/build.log 2>&1 || (tail -30 $(2)/build.log; exit 1)
	@set -o pipefail; time timeout $(TIMEOUT) vvp -n $(2)/sim | tee $(2)/sim.log
endef

# The run passed (folder)
passed = test "$$(tail -1 $(1)/sim.log)" = "FOURSTATE PASS" \
  || { echo "four-state: $(1) did not pass"; exit 1; }

# The faulty run failed on the output and the run without the fault, which
# ended with a verdict, did not (fault folder, clean folder, output)
failed_on = tail -1 $(1)/sim.log | grep -qx 'FOURSTATE FAIL' \
  && grep -q '^unknown $(3):' $(1)/sim.log \
  && tail -1 $(2)/sim.log | grep -qx 'FOURSTATE \(PASS\|FAIL\)' \
  && ! grep -q '^unknown $(3):' $(2)/sim.log \
  && echo "four-state: $(3) unknown with the fault and known without it" \
  || { echo "four-state: the fault in $(1) was not found on $(3)"; exit 1; }

# RTL
$(build)/rtl/orb_top.v: $(addprefix $(ROOT)/,$(design_list))
	$(call elaborate,$^,$@)

$(build)/rtl/sim.log: $(build)/rtl/orb_top.v $(bench) $(MACROS) $(ICG)
	$(call simulate,$< $(MACROS) $(ICG),$(build)/rtl)

rtl: $(build)/rtl/sim.log
	@$(call passed,$(build)/rtl)

# final netlist, with the kit cells and the macro models
$(build)/netlist/sim.log: $(netlist) $(cells) $(bench) $(MACROS)
	$(call simulate,$(netlist) $(cells) $(MACROS),$(build)/netlist)

netlist: $(build)/netlist/sim.log
	@$(call passed,$(build)/netlist)

faults: faults-rtl faults-netlist

faults-rtl: $(build)/rtl/sim.log
	@mkdir -p $(build)/faults-rtl
	@$(PYTHON) drop_reset_rtl.py --root $(ROOT) --file $(RTL_FAULT_FILE) --line "$(RTL_FAULT_LINE)" \
	  --out $(build)/faults-rtl/src
	$(call elaborate,$(addprefix $(build)/faults-rtl/src/,$(design_list)),$(build)/faults-rtl/orb_top.v)
	$(call simulate,$(build)/faults-rtl/orb_top.v $(MACROS) $(ICG),$(build)/faults-rtl)
	@$(call failed_on,$(build)/faults-rtl,$(build)/rtl,$(FAULT_OUTPUT))

faults-netlist: $(build)/netlist/sim.log $(cells)
	@mkdir -p $(build)/faults-netlist
	@$(PYTHON) drop_reset_gate.py --netlist $(netlist) --platform $(FLOW_HOME)/platforms/asap7 \
	  --output $(FAULT_OUTPUT) --out $(build)/faults-netlist/orb_top.v
	$(call simulate,$(build)/faults-netlist/orb_top.v $(cells) $(MACROS),$(build)/faults-netlist)
	@$(call failed_on,$(build)/faults-netlist,$(build)/netlist,$(FAULT_OUTPUT))
