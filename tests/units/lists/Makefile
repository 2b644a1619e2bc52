# Candidate lists unit tests: candidate writer, list control, distribution

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/lists
THREADS ?= 3
PYTHON ?= python3
VERILATOR ?= verilator
YOSYS ?= yosys
SEED ?= 1
PLUSARGS ?=

RUNS := writer_overflow writer_cells writer_full_band budgets ties small random saturate reset band_dense band_dense_single

# the same vectors through the one-slot input stage and 6-entry FIFO of one or
# two lanes (the bench above is built with four lanes)
ONE_LANE_RUNS := $(addprefix one_lane_,writer_overflow writer_cells writer_full_band random reset band_dense_single)

PKG := $(ROOT)/rtl/orb_pkg.sv
MODELS := $(ROOT)/tb/models/fakeram7_2048x39.v $(ROOT)/tb/models/fakeram_256x64.v
SRC := $(ROOT)/rtl/orb_sram_2048x39.sv $(ROOT)/rtl/orb_sram_256x64.sv \
       $(ROOT)/rtl/orb_cand_fifo.sv $(ROOT)/rtl/orb_quota_div.sv $(ROOT)/rtl/orb_cand_wr.sv \
       $(ROOT)/rtl/orb_list_ctrl.sv $(ROOT)/rtl/orb_distrib.sv $(ROOT)/rtl/orb_lists.sv
MODEL_SRC := $(wildcard $(ROOT)/model/orb_model/*.py)

VFLAGS := --binary --timing -j $(THREADS) -O2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED

.PHONY: all vectors bench lint synth $(RUNS) $(ONE_LANE_RUNS)

all: lint bench

# vectors from the model, one file per run
vectors: $(BUILD)/vectors/seed$(SEED)/.done

$(BUILD)/vectors/seed$(SEED)/.done: make_vectors.py $(MODEL_SRC)
	@mkdir -p $(BUILD)/vectors/seed$(SEED)
	@echo "vectors from the model"
	@$(PYTHON) make_vectors.py --out $(BUILD)/vectors/seed$(SEED) --seed $(SEED)
	@touch $@

# bench
$(BUILD)/bench/Vtb_lists: tb_lists.sv $(PKG) $(SRC) $(MODELS)
	@mkdir -p $(BUILD)/bench
	@echo "build tb_lists"
	@$(VERILATOR) $(VFLAGS) --top-module tb_lists -Mdir $(BUILD)/bench -o Vtb_lists \
	  $(PKG) $(MODELS) $(SRC) tb_lists.sv > $(BUILD)/bench/build.log 2>&1 \
	  || (tail -30 $(BUILD)/bench/build.log; exit 1)

$(BUILD)/bench_one_lane/Vtb_lists: tb_lists.sv $(PKG) $(SRC) $(MODELS)
	@mkdir -p $(BUILD)/bench_one_lane
	@echo "build tb_lists with one lane"
	@$(VERILATOR) $(VFLAGS) -GNUM_LANES=1 --top-module tb_lists -Mdir $(BUILD)/bench_one_lane -o Vtb_lists \
	  $(PKG) $(MODELS) $(SRC) tb_lists.sv > $(BUILD)/bench_one_lane/build.log 2>&1 \
	  || (tail -30 $(BUILD)/bench_one_lane/build.log; exit 1)

bench: $(RUNS) $(ONE_LANE_RUNS)

# the reset run cuts the traffic with the core reset while lists fill and distribute
reset: PLUSARGS += +reset_at=30000

# a band-end compaction of about 60 entries with the next band's first rows
# arriving at two candidates a cycle (three or four lanes), which fills the
# FIFO to its almost-full level, and at one (one or two lanes); a hang ends at
# the short timeout
band_dense: PLUSARGS += +group_pct=100 +pair_pct=100 +stall_pct=0 +timeout=300000 +expect_compact=100 +expect_fifo=5
band_dense_single: PLUSARGS += +group_pct=100 +pair_pct=0 +stall_pct=0 +timeout=300000 +expect_compact=100 +expect_fifo=2

# one run per vector file; the bench exits non-zero on failure
$(RUNS): $(BUILD)/bench/Vtb_lists vectors
	@echo "run $@"
	@$(BUILD)/bench/Vtb_lists +run=$@ +vectors=$(BUILD)/vectors/seed$(SEED) +seed=$(SEED) $(PLUSARGS) \
	  > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -E "^(list|dist|stream|run|reset|ERROR|BENCH)" $(BUILD)/$@.log; exit $$status

one_lane_reset: PLUSARGS += +reset_at=30000
one_lane_band_dense_single: PLUSARGS += +group_pct=100 +pair_pct=0 +stall_pct=0 +timeout=300000 +expect_compact=100 +expect_fifo=2

$(ONE_LANE_RUNS): one_lane_%: $(BUILD)/bench_one_lane/Vtb_lists vectors
	@echo "run $@"
	@$(BUILD)/bench_one_lane/Vtb_lists +run=$* +vectors=$(BUILD)/vectors/seed$(SEED) +seed=$(SEED) $(PLUSARGS) \
	  > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -E "^(list|dist|stream|run|reset|ERROR|BENCH)" $(BUILD)/$@.log; exit $$status

# lint with every warning on, with one and with four lanes
lint:
	@echo "lint orb_lists"
	@$(VERILATOR) --lint-only -Wall lint.vlt $(PKG) $(MODELS) $(SRC) --top-module orb_lists
	@$(VERILATOR) --lint-only -Wall -GNUM_LANES=4 lint.vlt $(PKG) $(MODELS) $(SRC) --top-module orb_lists
	@echo "  orb_lists clean"

# elaboration and generic synthesis, with the macros as black boxes
synth:
	@mkdir -p $(BUILD)/synth
	@echo "synthesis of orb_lists"
	@$(YOSYS) -q -l $(BUILD)/synth/yosys.log -p "read_verilog -lib $(MODELS); \
	  read_slang $(PKG) $(SRC) --top orb_lists; synth -top orb_lists; stat" > /dev/null
	@sed -n '/=== orb_lists ===/,$$p' $(BUILD)/synth/yosys.log | grep -m3 -E "^ +[0-9]+ +(cells|fakeram)"
