ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_aon
RTL_DIR ?= $(ROOT)/rtl
SEED ?= 1

STRIP_RTL := $(addprefix $(RTL_DIR)/, \
  gldpc_sync.sv gldpc_reset_sync.sv gldpc_clock_gate.sv gldpc_clamp.sv \
  gldpc_power_seq.sv gldpc_port_in.sv gldpc_port_out.sv gldpc_aon_counters.sv \
  gldpc_axi_regs.sv gldpc_slice.sv)
BENCH := gldpc_core_standin.sv sg13g2_slgcp_1.sv sg13g2_buf_4.sv tb_aon.sv

TESTS := registers stream power_cycle pd_no_last pd_output_stalled closing_beat \
  rail_phases frame_open core_reset axi_reset short_dip withdraw bist scan minimum_resets \
  owed_rail owed_drain held_last withdraw_early clamp_window pd_cut_frame pd_core_reset \
  rail_ready_edges rail_buffered_frame pd_buffered_frame

BINARY := $(BUILD)/obj_dir/tb_aon

# the same bench on the real partition, with the kit's memory models; runs that need the stand-in's knobs stay out
CORE_RTL := $(addprefix $(RTL_DIR)/, \
  gldpc_pkg.sv gldpc_core.sv gldpc_loader.sv gldpc_scheduler.sv gldpc_datapath.sv gldpc_dp_syndrome.sv \
  gldpc_spc_proc.sv gldpc_ham_proc.sv gldpc_output.sv gldpc_memories.sv gldpc_llr_ram.sv gldpc_msg_ram.sv gldpc_bist.sv)
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CORE_TESTS := registers stream power_cycle pd_no_last pd_output_stalled closing_beat frame_open core_reset \
  axi_reset short_dip withdraw withdraw_early held_last pd_cut_frame pd_core_reset \
  rail_ready_edges rail_buffered_frame pd_buffered_frame malformed_rail long_frame_rail malformed_pd \
  discard_latency
CORE_BUILD := $(BUILD)/core
CORE_BINARY := $(CORE_BUILD)/obj_dir/tb_aon

.PHONY: all build run build-core run-core clean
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


build-core: $(CORE_BINARY)

$(CORE_BINARY): $(STRIP_RTL) $(CORE_RTL) sg13g2_slgcp_1.sv sg13g2_buf_4.sv tb_aon.sv
	mkdir -p $(CORE_BUILD)
	verilator --binary --timing -j 2 --threads 1 --timescale 1ps/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY +define+FUNCTIONAL +define+REAL_CORE \
	  --top-module tb_aon --Mdir $(CORE_BUILD)/obj_dir -o tb_aon \
	  $(CORE_RTL) $(filter-out $(RTL_DIR)/gldpc_pkg.sv,$(STRIP_RTL)) $(SRAM_MODELS) sg13g2_slgcp_1.sv sg13g2_buf_4.sv tb_aon.sv

run-core: $(CORE_BINARY)
	@fails=0; \
	for test in $(CORE_TESTS); do \
	  $(CORE_BINARY) +test=$$test +verilator+seed+$(SEED) +verilator+rand+reset+2 > $(CORE_BUILD)/$$test.log 2>&1; \
	  if grep -q "^PASS $$test" $(CORE_BUILD)/$$test.log; then \
	    grep "^PASS" $(CORE_BUILD)/$$test.log; \
	  else \
	    echo "FAIL $$test (see $(CORE_BUILD)/$$test.log)"; fails=$$((fails + 1)); \
	  fi; \
	done; \
	test $$fails -eq 0

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/*.log $(CORE_BUILD)
