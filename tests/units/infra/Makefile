# Infrastructure unit tests: ring node, sequencer, AXI read and write masters

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/infra/units
THREADS ?= 3
VERILATOR ?= verilator
VFLAGS := --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED --assert -O2 -j $(THREADS)

PKG := $(ROOT)/rtl/orb_pkg.sv
WRAP := $(ROOT)/rtl/orb_bank_reg.sv $(ROOT)/rtl/orb_sync.sv $(ROOT)/rtl/orb_rst_sync.sv $(ROOT)/rtl/orb_icg.sv \
        $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v

RING_SRC := $(ROOT)/rtl/orb_ring_node.sv $(ROOT)/rtl/orb_ring_port.sv $(ROOT)/rtl/orb_seq.sv
SEQ_SRC := $(ROOT)/rtl/orb_ring_port.sv $(ROOT)/rtl/orb_seq.sv
RD_SRC := $(ROOT)/rtl/orb_read_buffer.sv $(ROOT)/rtl/orb_axi_rd.sv $(ROOT)/rtl/orb_lvl_reader.sv
WR_SRC := $(ROOT)/rtl/orb_axi_wr.sv

TESTS := tb_ring tb_ring_slow tb_ring_slower tb_seq tb_axi_rd tb_axi_rd_lanes1 tb_axi_rd_lanes3 tb_axi_rd_lanes4 tb_axi_wr tb_bank_reg

.PHONY: all check lint elab gate_depth bank_fault seq_fault pop_fault ring_fault window_fault $(TESTS)

all: $(TESTS)

# every bench, the lint, the elaboration, the clock gate depth and the
# planted faults of the bank register, sequencer and ring benches
check: lint all elab gate_depth bank_fault seq_fault pop_fault ring_fault window_fault

# build and run one bench (name, bench top, sources, extra flags);
# the bench exits non-zero on failure
define bench
$(1): $$(BUILD)/$(1)/V$(1)
	@echo "run $(1)"
	@cd $$(BUILD)/$(1) && ./V$(1)

$$(BUILD)/$(1)/V$(1): $(2).sv $(3) $$(PKG) $$(WRAP)
	@mkdir -p $$(BUILD)/$(1)
	@echo "build $(1)"
	@$$(VERILATOR) $$(VFLAGS) $(4) --top-module $(2) -Mdir $$(BUILD)/$(1) -o V$(1) \
	  $$(PKG) $$(WRAP) $(3) $(2).sv > $$(BUILD)/$(1)/build.log 2>&1 || (tail -30 $$(BUILD)/$(1)/build.log; exit 1)
endef

$(eval $(call bench,tb_ring,tb_ring,$(RING_SRC),))
$(eval $(call bench,tb_ring_slow,tb_ring,$(RING_SRC),-GCLK_PERIOD_PS=13700))
$(eval $(call bench,tb_ring_slower,tb_ring,$(RING_SRC),-GCLK_PERIOD_PS=37000))
$(eval $(call bench,tb_seq,tb_seq,$(SEQ_SRC),))
$(eval $(call bench,tb_axi_rd,tb_axi_rd,$(RD_SRC),))
$(eval $(call bench,tb_axi_rd_lanes1,tb_axi_rd,$(RD_SRC),-GNUM_LANES=1))
$(eval $(call bench,tb_axi_rd_lanes3,tb_axi_rd,$(RD_SRC),-GNUM_LANES=3))
$(eval $(call bench,tb_axi_rd_lanes4,tb_axi_rd,$(RD_SRC),-GNUM_LANES=4))
$(eval $(call bench,tb_axi_wr,tb_axi_wr,$(WR_SRC),))
$(eval $(call bench,tb_bank_reg,tb_bank_reg,,))

# The bank register bench must fail on a copy whose gate enable has lost its
# reset term, the change that no port of orb_top tells apart for a bank
# without reset.
BANK_FAULT_WRAP := $(filter-out $(ROOT)/rtl/orb_bank_reg.sv,$(WRAP)) $(BUILD)/bank_fault/orb_bank_reg.sv

bank_fault:
	@mkdir -p $(BUILD)/bank_fault
	@echo "build tb_bank_reg on a bank register without the reset term"
	@sed 's/assign bank_en = (group_en & ~stall) | rst;/assign bank_en = group_en \& ~stall;/' \
	  $(ROOT)/rtl/orb_bank_reg.sv > $(BUILD)/bank_fault/orb_bank_reg.sv
	@! cmp -s $(ROOT)/rtl/orb_bank_reg.sv $(BUILD)/bank_fault/orb_bank_reg.sv \
	  || (echo "FAIL bank_fault: the reset term was not found"; exit 1)
	@$(VERILATOR) $(VFLAGS) --top-module tb_bank_reg -Mdir $(BUILD)/bank_fault -o Vtb_bank_reg \
	  $(BANK_FAULT_WRAP) tb_bank_reg.sv > $(BUILD)/bank_fault/build.log 2>&1 \
	  || (tail -30 $(BUILD)/bank_fault/build.log; exit 1)
	@cd $(BUILD)/bank_fault && ./Vtb_bank_reg > run.log 2>&1; \
	  if grep -q "BENCH FAIL" run.log && ! grep -q "BENCH PASS" run.log; then \
	    echo "PASS bank_fault: the bench fails on the planted fault"; \
	  else \
	    tail -5 run.log; echo "FAIL bank_fault: the bench passed a gate without reset"; exit 1; \
	  fi

# The sequencer bench must fail on a copy whose STATUS bit 3 is the frame
# flag alone, which counts a frame as completed and in progress for one cycle
# after its frame-end record.
SEQ_FAULT_SRC := $(ROOT)/rtl/orb_ring_port.sv $(BUILD)/seq_fault/orb_seq.sv

seq_fault:
	@mkdir -p $(BUILD)/seq_fault
	@echo "build tb_seq on a sequencer whose STATUS bit 3 ignores the frame-end record"
	@sed 's/assign frame_in_progress = frame_active_q \&\& !frame_seen_q;/assign frame_in_progress = frame_active_q;/' \
	  $(ROOT)/rtl/orb_seq.sv > $(BUILD)/seq_fault/orb_seq.sv
	@! cmp -s $(ROOT)/rtl/orb_seq.sv $(BUILD)/seq_fault/orb_seq.sv \
	  || (echo "FAIL seq_fault: the STATUS bit 3 assignment was not found"; exit 1)
	@$(VERILATOR) $(VFLAGS) --top-module tb_seq -Mdir $(BUILD)/seq_fault -o Vtb_seq \
	  $(PKG) $(WRAP) $(SEQ_FAULT_SRC) tb_seq.sv > $(BUILD)/seq_fault/build.log 2>&1 \
	  || (tail -30 $(BUILD)/seq_fault/build.log; exit 1)
	@cd $(BUILD)/seq_fault && ./Vtb_seq > run.log 2>&1; \
	  if grep -q "BENCH FAIL" run.log && ! grep -q "BENCH PASS" run.log; then \
	    grep -m 3 "FAIL STATUS" run.log; \
	    echo "PASS seq_fault: the bench fails on the planted fault"; \
	  else \
	    tail -5 run.log; echo "FAIL seq_fault: the bench passed a STATUS that counts a frame twice"; exit 1; \
	  fi

# The sequencer bench must fail on a copy that pops a frame while the ring
# acknowledge is high, where a core reset before the ring side sees the
# acknowledge would leave a frame answered CORE_RESET running.
POP_FAULT_SRC := $(ROOT)/rtl/orb_ring_port.sv $(BUILD)/pop_fault/orb_seq.sv

pop_fault:
	@mkdir -p $(BUILD)/pop_fault
	@echo "build tb_seq on a sequencer that pops while the acknowledge is high"
	@sed '/^ *assign pop = /s/ && !core_ack;$$/;/' \
	  $(ROOT)/rtl/orb_seq.sv > $(BUILD)/pop_fault/orb_seq.sv
	@! cmp -s $(ROOT)/rtl/orb_seq.sv $(BUILD)/pop_fault/orb_seq.sv \
	  || (echo "FAIL pop_fault: the acknowledge term of the pop was not found"; exit 1)
	@$(VERILATOR) $(VFLAGS) --top-module tb_seq -Mdir $(BUILD)/pop_fault -o Vtb_seq \
	  $(PKG) $(WRAP) $(POP_FAULT_SRC) tb_seq.sv > $(BUILD)/pop_fault/build.log 2>&1 \
	  || (tail -30 $(BUILD)/pop_fault/build.log; exit 1)
	@cd $(BUILD)/pop_fault && ./Vtb_seq > run.log 2>&1; \
	  cases=$$(grep -c "acknowledge high in cycles" run.log); \
	  failed=$$(grep -c "FAIL .*of its checks failed" run.log); \
	  grep -m 2 "FAIL frame left the queue" run.log; \
	  grep "FAIL .*of its checks failed" run.log; \
	  grep "frames left the queue" run.log; \
	  if grep -q "BENCH FAIL" run.log && ! grep -q "BENCH PASS" run.log \
	    && grep -q "FAIL frame left the queue" run.log && [ "$$cases" -gt 0 ] && [ "$$failed" -eq "$$cases" ]; then \
	    echo "PASS pop_fault: the bench fails on the planted fault, in the pop check and in $$failed of $$cases held acknowledge cases"; \
	  else \
	    tail -5 run.log; echo "FAIL pop_fault: the bench passed a pop under the acknowledge ($$failed of $$cases held acknowledge cases failed)"; exit 1; \
	  fi

# The ring bench's reset sweep must fail on a copy of the ring node that
# withdraws a request on a low ready flag in any cycle of the wait, which
# answers CORE_RESET for a PUSH that the core queues after its reset.
RING_FAULT_SRC := $(BUILD)/ring_fault/orb_ring_node.sv $(ROOT)/rtl/orb_ring_port.sv $(ROOT)/rtl/orb_seq.sv

ring_fault:
	@mkdir -p $(BUILD)/ring_fault
	@echo "build tb_ring on a ring node without the wait before the ready flag counts"
	@sed 's/wait_q == 2'"'"'d2 && !ready_sync/!ready_sync/' \
	  $(ROOT)/rtl/orb_ring_node.sv > $(BUILD)/ring_fault/orb_ring_node.sv
	@! cmp -s $(ROOT)/rtl/orb_ring_node.sv $(BUILD)/ring_fault/orb_ring_node.sv \
	  || (echo "FAIL ring_fault: the ready qualification was not found"; exit 1)
	@$(VERILATOR) $(VFLAGS) --top-module tb_ring -Mdir $(BUILD)/ring_fault -o Vtb_ring \
	  $(PKG) $(WRAP) $(RING_FAULT_SRC) tb_ring.sv > $(BUILD)/ring_fault/build.log 2>&1 \
	  || (tail -30 $(BUILD)/ring_fault/build.log; exit 1)
	@cd $(BUILD)/ring_fault && ./Vtb_ring > run.log 2>&1; \
	  grep -E "^  clk " run.log; \
	  if grep -q "BENCH FAIL" run.log && grep -q "FAIL sweep" run.log && ! grep -q "BENCH PASS" run.log; then \
	    echo "PASS ring_fault: the reset sweep fails on the planted fault"; \
	  else \
	    tail -5 run.log; echo "FAIL ring_fault: the reset sweep passed a node without the wait"; exit 1; \
	  fi

# The ring bench's reset window checks must fail on a copy of the core's
# port that samples the request at the third clk edge after rst_n rises, not
# the fourth; at clk 37 ns a request raised between the two edges is then
# taken where the interface description has it refused.
WINDOW_FAULT_SRC := $(ROOT)/rtl/orb_ring_node.sv $(BUILD)/window_fault/orb_ring_port.sv $(ROOT)/rtl/orb_seq.sv

window_fault:
	@mkdir -p $(BUILD)/window_fault
	@echo "build tb_ring at clk 37 ns on a core port that samples the request one edge early"
	@sed 's/settle_q\[2\] && !req_sync/settle_q[1] \&\& !req_sync/; s/assign refuse = settle_q\[2\]/assign refuse = settle_q[1]/' \
	  $(ROOT)/rtl/orb_ring_port.sv > $(BUILD)/window_fault/orb_ring_port.sv
	@test $$(diff $(ROOT)/rtl/orb_ring_port.sv $(BUILD)/window_fault/orb_ring_port.sv | grep -c '^>') -eq 2 \
	  || (echo "FAIL window_fault: the two sample terms were not found"; exit 1)
	@$(VERILATOR) $(VFLAGS) -GCLK_PERIOD_PS=37000 --top-module tb_ring -Mdir $(BUILD)/window_fault -o Vtb_ring \
	  $(PKG) $(WRAP) $(WINDOW_FAULT_SRC) tb_ring.sv > $(BUILD)/window_fault/build.log 2>&1 \
	  || (tail -30 $(BUILD)/window_fault/build.log; exit 1)
	@cd $(BUILD)/window_fault && ./Vtb_ring > run.log 2>&1; \
	  grep -m 2 "FAIL sweep window" run.log; \
	  if grep -q "BENCH FAIL" run.log && grep -q "FAIL sweep window" run.log && ! grep -q "BENCH PASS" run.log; then \
	    echo "PASS window_fault: the reset window checks fail on the planted fault"; \
	  else \
	    tail -5 run.log; echo "FAIL window_fault: the reset window checks passed a port that samples one edge early"; exit 1; \
	  fi

# lint of the infrastructure RTL with every warning on
lint:
	@echo "lint infrastructure units"
	@for top in orb_seq orb_ring_node orb_axi_rd orb_axi_wr orb_lvl_reader; do \
	  $(VERILATOR) --lint-only -Wall lint.vlt $(PKG) $(WRAP) $(RING_SRC) $(RD_SRC) $(WR_SRC) \
	    --top-module $$top || exit 1; \
	  echo "  $$top clean"; \
	done

# elaboration of the whole top in yosys (read_slang), files from design.json;
# the cell and macro models are read as black boxes
FILES = $(shell python3 -c "import json; print(' '.join('$(ROOT)/' + f for f in json.load(open('$(ROOT)/design.json'))['files']))")
MODELS := $(wildcard $(ROOT)/tb/models/*.v)

elab:
	@mkdir -p $(BUILD)/elab
	@echo "elaborate orb_top in yosys"
	@echo "read_verilog -lib $(MODELS)" > $(BUILD)/elab/elab.ys
	@echo "read_slang $(FILES) --top orb_top" >> $(BUILD)/elab/elab.ys
	@echo "hierarchy -check -top orb_top" >> $(BUILD)/elab/elab.ys
	@echo "proc" >> $(BUILD)/elab/elab.ys
	@echo "check -assert" >> $(BUILD)/elab/elab.ys
	@echo "stat" >> $(BUILD)/elab/elab.ys
	@yosys -q -l $(BUILD)/elab/elab.log $(BUILD)/elab/elab.ys > /dev/null 2>&1 \
	  && grep -E "^ +[0-9]+ +(ICGx1|fakeram)" $(BUILD)/elab/elab.log \
	  && echo "PASS elab" || (grep -iE "error" $(BUILD)/elab/elab.log | head -20; echo "FAIL elab"; exit 1)

# no clock passes two clock gates, on the elaborated top
gate_depth:
	@python3 $(ROOT)/tools/check_gate_depth.py --root $(ROOT) --work $(BUILD)/gate_depth
