root := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
here := $(root)/tests/unit/mem
# RTL and BUILD_DIR may name a mutant's copy of rtl/ and its own build folder
RTL ?= $(root)/rtl
BUILD_DIR ?= $(root)/build/unit_mem/memories
build := $(BUILD_DIR)

kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models := $(kit)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(kit)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(kit)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(kit)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
faulty_models := $(root)/tests/bist/faulty_sram_1p.sv $(root)/tests/bist/faulty_sram_2p.sv
rtl := $(addprefix $(RTL)/,gldpc_bist.sv gldpc_llr_ram.sv gldpc_msg_ram.sv gldpc_memories.sv gldpc_clock_gate.sv) \
	$(wildcard $(RTL)/gldpc_msg_ram_mutant.sv)
bench := $(here)/verilator.vlt $(rtl) $(root)/tests/unit/aon/sg13g2_slgcp_1.sv $(here)/tb_memories.sv

verilate := verilator --binary --timing --assert -Wall -j 2 --timescale 1ns/1ps +define+FUNCTIONAL \
	--x-assign unique --x-initial unique --top-module tb_memories -o tb_memories
simulate := +verilator+rand+reset+2 +verilator+seed+1

violations := port_b llr busy enable
violation_logs := $(addprefix $(build)/violate_,$(addsuffix .log,$(violations)))

.PHONY: all clean reset-pulse
all: $(build)/memories.log $(build)/reset_pulse.log $(violation_logs) $(build)/bench_sees_fault.log
	@grep -h -e "^PASS" -e "^FIGURE" -e "^checked" $(build)/memories.log
	@echo "each protocol violation is reported, and the bench reports a faulty macro"

$(build)/kit/tb_memories: $(bench) $(kit_models)
	mkdir -p $(build)
	$(verilate) -Mdir $(build)/kit $(kit_models) $(bench)

$(build)/faulty/tb_memories: $(bench) $(faulty_models)
	mkdir -p $(build)
	$(verilate) -Mdir $(build)/faulty $(faulty_models) $(bench)

$(build)/memories.log: $(build)/kit/tb_memories
	$< $(simulate) > $@.run
	mv $@.run $@

# a reset that no clock edge meets, from a start of all ones: the asynchronous reset alone clears the banks
reset-pulse: $(build)/reset_pulse.log

$(build)/reset_pulse.log: $(build)/kit/tb_memories
	$< +verilator+rand+reset+1 +verilator+seed+1 +reset=pulse > $@.run 2>&1
	grep -q "^PASS memories" $@.run
	mv $@.run $@

# each violation must stop the run with the design's own message
$(build)/violate_port_b.log: $(build)/kit/tb_memories
	! $< $(simulate) +violate=port_b > $@.run 2>&1
	grep -q "port b read and write in the same cycle" $@.run
	mv $@.run $@

$(build)/violate_llr.log: $(build)/kit/tb_memories
	! $< $(simulate) +violate=llr > $@.run 2>&1
	grep -q "llr bank read and write in the same cycle" $@.run
	mv $@.run $@

$(build)/violate_busy.log: $(build)/kit/tb_memories
	! $< $(simulate) +violate=busy > $@.run 2>&1
	grep -q "functional memory access while bist_busy" $@.run
	mv $@.run $@

$(build)/violate_enable.log: $(build)/kit/tb_memories
	! $< $(simulate) +violate=enable > $@.run 2>&1
	grep -q "macro access next to a change of BIST_EN" $@.run
	mv $@.run $@

# the read checks must catch a macro that loses a write
$(build)/bench_sees_fault.log: $(build)/faulty/tb_memories
	! $< $(simulate) +fault_bank=u_msg_bank_6 +fault_kind=nowrite +fault_addr=77 > $@.run 2>&1
	grep -q "ERROR .* message bank 6 port a read" $@.run
	mv $@.run $@

clean:
	rm -rf $(build)
