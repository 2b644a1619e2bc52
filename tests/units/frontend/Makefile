# Detector front-end unit tests: line buffer, lanes, NMS, Harris, resampler

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/frontend
THREADS ?= 3
PYTHON ?= python3
VERILATOR ?= verilator
YOSYS ?= yosys
SEED ?= 1
LANES ?= 1 2 3 4
PLUSARGS ?=

RUNS := textured odd_width phases dense no_stall back_to_back no_write reset smallest one_word one_tile widest corners pass_end

RTL ?= $(ROOT)/rtl

PKG := $(RTL)/orb_pkg.sv
MODELS := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v
SRC := $(RTL)/orb_icg.sv $(RTL)/orb_sram_256x128.sv $(RTL)/orb_bank_reg.sv \
       $(RTL)/orb_pass_ctrl.sv $(RTL)/orb_linebuf.sv $(RTL)/orb_lane.sv \
       $(RTL)/orb_nms.sv $(RTL)/orb_harris.sv $(RTL)/orb_resample.sv \
       $(RTL)/orb_frontend.sv
MODEL_SRC := $(wildcard $(ROOT)/model/orb_model/*.py)

VFLAGS := --binary --timing --assert -j $(THREADS) -O2 -Wno-fatal

BENCHES := $(foreach n,$(LANES),$(BUILD)/bench$(n)/Vtb_frontend)
RUN_TARGETS := $(foreach n,$(LANES),$(addsuffix -$(n),$(RUNS)))

.PHONY: all vectors bench lint synth faults $(RUN_TARGETS)

all: lint bench

# vectors from the model, one folder per run
vectors: $(BUILD)/vectors/seed$(SEED)/.done

$(BUILD)/vectors/seed$(SEED)/.done: make_vectors.py $(MODEL_SRC)
	@mkdir -p $(BUILD)/vectors/seed$(SEED)
	@$(PYTHON) make_vectors.py --out $(BUILD)/vectors/seed$(SEED) --seed $(SEED)
	@touch $@

# one bench per lane count
$(BUILD)/bench%/Vtb_frontend: tb_frontend.sv $(PKG) $(SRC) $(MODELS)
	@mkdir -p $(BUILD)/bench$*
	@echo "build tb_frontend, $* lanes"
	@$(VERILATOR) $(VFLAGS) -GNUM_LANES=$* --top-module tb_frontend -Mdir $(BUILD)/bench$* -o Vtb_frontend \
	  $(PKG) $(MODELS) $(SRC) tb_frontend.sv > $(BUILD)/bench$*/build.log 2>&1 \
	  || (tail -30 $(BUILD)/bench$*/build.log; exit 1)

bench: $(RUN_TARGETS)

# run NAME-LANES; the bench exits non-zero on a mismatch
$(RUN_TARGETS): vectors $(BENCHES)
	@run=$$(echo $@ | sed 's/-[0-9]*$$//'); lanes=$$(echo $@ | sed 's/.*-//'); \
	  echo "run $$run, $$lanes lanes"; \
	  $(BUILD)/bench$$lanes/Vtb_frontend +run=$$run +vectors=$(BUILD)/vectors/seed$(SEED) $(PLUSARGS) \
	  > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -E "^(pass|ERROR|BENCH)" $(BUILD)/$@.log; \
	  grep -q "^BENCH PASS" $(BUILD)/$@.log && exit $$status || exit 1

# Copies of the RTL with pass_done never cleared (sticky) or held by the
# stall (held), built at one lane; the pass_end run must fail on each with
# pass_done high behind the front end's closed gate.
FAULTS := sticky held

faults: vectors
	@for fault in $(FAULTS); do \
	  copy=$(BUILD)/faults/$$fault; \
	  $(PYTHON) break_pass_done.py --rtl $(ROOT)/rtl --fault $$fault --out $$copy/rtl || exit 1; \
	  $(MAKE) --no-print-directory $$copy/bench1/Vtb_frontend RTL=$$copy/rtl BUILD=$$copy || exit 1; \
	  echo "run pass_end, 1 lane, fault $$fault"; \
	  $$copy/bench1/Vtb_frontend +run=pass_end +vectors=$(BUILD)/vectors/seed$(SEED) > $$copy/pass_end.log 2>&1; \
	  grep -E "^(ERROR|BENCH)" $$copy/pass_end.log | head -6; \
	  grep -q "^BENCH FAIL" $$copy/pass_end.log \
	    && grep -q "pass_done high with the front end's gate closed" $$copy/pass_end.log \
	    && echo "fault $$fault: pass_end failed" \
	    || { echo "fault $$fault: pass_end did not fail"; exit 1; }; \
	done

# lint with every warning on, at each accepted lane count
lint:
	@for n in $(LANES); do \
	  echo "lint orb_frontend, $$n lanes"; \
	  $(VERILATOR) --lint-only -Wall -GNUM_LANES=$$n lint.vlt $(PKG) $(MODELS) $(SRC) --top-module orb_frontend \
	    || exit 1; \
	  echo "  clean"; \
	done

# elaboration and generic synthesis, with the macros and the clock gate as
# black boxes: the whole front end at each lane count, and one lane
synth:
	@mkdir -p $(BUILD)/synth
	@for n in $(LANES); do \
	  $(YOSYS) -q -l $(BUILD)/synth/frontend$$n.log -p "read_verilog -lib $(MODELS); \
	    read_slang -G NUM_LANES=$$n $(PKG) $(SRC) --top orb_frontend; synth -top orb_frontend; stat" > /dev/null \
	    || exit 1; \
	  echo "orb_frontend, $$n lanes: $$(grep -E '^ +[0-9]+ +cells$$' $(BUILD)/synth/frontend$$n.log | tail -1 | awk '{print $$1}') cells," \
	    "$$(grep -E '^ +[0-9]+ +ICGx1_ASAP7_75t_R$$' $(BUILD)/synth/frontend$$n.log | tail -1 | awk '{print $$1}') clock gates"; \
	done
	@$(YOSYS) -q -l $(BUILD)/synth/lane.log -p "read_verilog -lib $(MODELS); \
	  read_slang $(PKG) $(SRC) --top orb_lane; synth -top orb_lane; stat" > /dev/null
	@echo "orb_lane: $$(grep -E '^ +[0-9]+ +cells$$' $(BUILD)/synth/lane.log | tail -1 | awk '{print $$1}') cells"
