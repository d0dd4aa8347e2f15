ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_aon
RTL_DIR ?= $(ROOT)/rtl
SEED ?= 1

STRIP_RTL := $(addprefix $(RTL_DIR)/, \
  gldpc_sync.sv gldpc_reset_sync.sv gldpc_clock_gate.sv gldpc_clamp.sv \
  gldpc_power_seq.sv gldpc_port_in.sv gldpc_port_out.sv gldpc_aon_counters.sv \
  gldpc_axi_regs.sv gldpc_slice.sv)
BENCH := gldpc_core_standin.sv sg13g2_slgcp_1.sv tb_aon.sv

TESTS := registers stream power_cycle pd_no_last pd_output_stalled closing_beat \
  rail_phases frame_open core_reset axi_reset short_dip withdraw bist scan minimum_resets

BINARY := $(BUILD)/obj_dir/tb_aon

.PHONY: all build run clean
all: run

build: $(BINARY)

$(BINARY): $(STRIP_RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 --timescale 1ps/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --top-module tb_aon --Mdir $(BUILD)/obj_dir -o tb_aon \
	  $(STRIP_RTL) $(BENCH)

# every test must print its pass line; a missing line or a crash is a failure
run: $(BINARY)
	@fails=0; \
	for test in $(TESTS); do \
	  $(BINARY) +test=$$test +verilator+seed+$(SEED) +verilator+rand+reset+2 > $(BUILD)/$$test.log 2>&1; \
	  if grep -q "^PASS $$test" $(BUILD)/$$test.log; then \
	    grep "^PASS" $(BUILD)/$$test.log; \
	  else \
	    echo "FAIL $$test (see $(BUILD)/$$test.log)"; fails=$$((fails + 1)); \
	  fi; \
	done; \
	test $$fails -eq 0

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/*.log
