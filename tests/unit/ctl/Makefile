root := $(abspath ../../..)
build := $(root)/build/unit_ctl
tests := timing early backpressure malformed bist reset mixed
cases := workload streaming stop_frame iterations weak
case_directory := $(root)/tests/cases

control := $(addprefix $(root)/rtl/,gldpc_pkg.sv gldpc_loader.sv gldpc_scheduler.sv gldpc_output.sv gldpc_core.sv)
cells := $(root)/rtl/gldpc_clock_gate.sv $(root)/tests/unit/aon/sg13g2_slgcp_1.sv
datapath := $(addprefix $(root)/rtl/,gldpc_spc_proc.sv gldpc_ham_proc.sv gldpc_dp_syndrome.sv gldpc_datapath.sv)
memories := $(addprefix $(root)/rtl/,gldpc_bist.sv gldpc_llr_ram.sv gldpc_msg_ram.sv gldpc_memories.sv)
kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram := $(kit)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(kit)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(kit)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(kit)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

verilate := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

.PHONY: all standin core stalled mutants $(tests) $(cases)

all: standin core stalled

standin: $(tests)

core: $(cases)

$(build)/standin/Vtb_ctl: $(control) $(cells) standin_datapath.sv standin_memories.sv tb_ctl.sv
	$(verilate) --top-module tb_ctl -Mdir $(build)/standin -o Vtb_ctl $^

$(tests): $(build)/standin/Vtb_ctl
	$< +test=$@ +verilator+seed+$(or $(SEED),1) > $(build)/$@.log 2>&1 || (tail -20 $(build)/$@.log; false)
	grep -e "^$@: PASS" -e "cycles [0-9]" -e "stalls" $(build)/$@.log

$(build)/core/Vtb_core_cases: $(control) $(cells) $(datapath) $(memories) tb_core_cases.sv
	$(verilate) +define+FUNCTIONAL --top-module tb_core_cases -Mdir $(build)/core -o Vtb_core_cases $(sram) $^

$(cases): $(build)/core/Vtb_core_cases
	$< +cases=$(case_directory) +case=$@ > $(build)/$@.log 2>&1 || (grep -m 20 -e MISMATCH -e Error $(build)/$@.log; tail -3 $(build)/$@.log; false)
	grep -e "^$@: " $(build)/$@.log

# memory test first, then the receiver ready in a third of the cycles
stalled: $(build)/core/Vtb_core_cases
	$< +cases=$(case_directory) +case=workload +bist +ready=35 > $(build)/$@.log 2>&1 || (grep -m 20 -e MISMATCH -e Error $(build)/$@.log; tail -3 $(build)/$@.log; false)
	grep -e "^workload: " $(build)/$@.log

mutants:
	python3 mutants.py
