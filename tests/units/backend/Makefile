# Back-end unit tests: tile fetch, orientation, Gaussian, patch, BRIEF, records

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/backend
THREADS ?= 3
PYTHON ?= python3
VERILATOR ?= verilator
YOSYS ?= yosys
SEED ?= 1
PLUSARGS ?=

RUNS := bins frames frames_fast fast_memory latency_150 stream_stall mid_reset

PKG := $(ROOT)/rtl/orb_pkg.sv $(ROOT)/rtl/orb_backend_pkg.sv
MODELS := $(ROOT)/tb/models/fakeram7_64x256.v $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v
SRC := $(ROOT)/rtl/orb_icg.sv $(ROOT)/rtl/orb_bank_reg.sv $(ROOT)/rtl/orb_sram_64x256.sv $(ROOT)/rtl/orb_reg_fifo.sv \
       $(ROOT)/rtl/orb_tile_fetch.sv $(ROOT)/rtl/orb_orient.sv $(ROOT)/rtl/orb_gauss.sv \
       $(ROOT)/rtl/orb_patch.sv $(ROOT)/rtl/orb_brief.sv $(ROOT)/rtl/orb_kp_out.sv \
       $(ROOT)/rtl/orb_backend.sv
MODEL_SRC := $(wildcard $(ROOT)/model/orb_model/*.py)

VFLAGS := --binary --timing -j $(THREADS) -O2 -Wno-fatal -Wno-TIMESCALEMOD

.PHONY: all vectors bench lint synth $(RUNS)

all: lint bench

# vectors from the model
vectors: $(BUILD)/vectors/.done

$(BUILD)/vectors/.done: make_vectors.py $(MODEL_SRC)
	@mkdir -p $(BUILD)/vectors
	@$(PYTHON) make_vectors.py --out $(BUILD)/vectors --seed $(SEED)
	@touch $@

# bench
$(BUILD)/bench/Vtb_backend: tb_backend.sv waivers.vlt $(PKG) $(SRC) $(MODELS)
	@mkdir -p $(BUILD)/bench
	@echo "build tb_backend"
	@$(VERILATOR) $(VFLAGS) --top-module tb_backend -Mdir $(BUILD)/bench -o Vtb_backend \
	  waivers.vlt $(PKG) $(MODELS) $(SRC) tb_backend.sv > $(BUILD)/bench/build.log 2>&1 \
	  || (tail -30 $(BUILD)/bench/build.log; exit 1)

bench: $(RUNS)

# one run per name; the bench exits non-zero on failure
$(RUNS): $(BUILD)/bench/Vtb_backend vectors
	@echo "run $@"
	@$(BUILD)/bench/Vtb_backend +run=$@ +vectors=$(BUILD)/vectors +seed=$(SEED) $(PLUSARGS) \
	  > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -E "^(run|ERROR|BENCH)" $(BUILD)/$@.log | tail -20; exit $$status

# lint with every warning on
lint:
	@echo "lint orb_backend"
	@$(VERILATOR) --lint-only -Wall waivers.vlt $(PKG) $(MODELS) $(SRC) --top-module orb_backend
	@echo "  orb_backend clean"

# elaboration and generic synthesis, with the macros and the clock gate as black boxes;
# the hierarchy is kept so that each unit's cells are reported
synth:
	@mkdir -p $(BUILD)/synth
	@echo "synthesis of orb_backend"
	@$(YOSYS) -q -l $(BUILD)/synth/yosys.log -p "read_verilog -lib $(MODELS); \
	  read_slang $(PKG) $(SRC) --top orb_backend --keep-hierarchy; synth -top orb_backend; \
	  tee -o $(BUILD)/synth/stat.txt stat" > /dev/null
	@awk '/^=== design hierarchy/ {done = 1} done {next} \
	  /^=== / {unit = $$2; if (unit ~ /\./) {sub(/^[^.]*\./, "", unit); sub(/\..*$$/, "", unit)} else {unit = "top"}} \
	  / cells$$/ && unit != "" {cells[unit] += $$1; total += $$1; unit = ""} \
	  /DFF/ {flops += $$1} /fakeram|ICG/ && $$1 ~ /^[0-9]+$$/ {macros[$$2] += $$1} \
	  END {if (flops == 0 || total == 0) exit 1; for (u in cells) print "  " u, cells[u]; \
	  print "  total cells", total; print "  flip-flops", flops; for (m in macros) print "  " m, macros[m]}' $(BUILD)/synth/stat.txt
