root := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
here := $(root)/tests/bist
build := $(root)/build/unit_mem/bist

kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_1p := $(kit)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(kit)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
kit_2p := $(kit)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(kit)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
cells := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl := $(addprefix $(root)/rtl/,gldpc_clock_gate.sv gldpc_bist.sv gldpc_llr_ram.sv gldpc_msg_ram.sv gldpc_memories.sv)
bench := $(here)/verilator.vlt $(rtl) $(here)/tb_bist.sv

# the kit's cell models hold specify blocks, which Verilator reports while parsing
verilate := verilator --binary --timing --assert -Wall -Wno-SPECIFYIGN -j 2 --timescale 1ns/1ps +define+FUNCTIONAL \
	--x-assign unique --x-initial unique --top-module tb_bist -o tb_bist -v $(cells)/sg13g2_udp.v -v $(cells)/sg13g2_stdcell.v
simulate := +verilator+rand+reset+2 +verilator+seed+1

cases := clean msg_stuck0 msg_nowrite msg_deceptive msg_port_b msg_disturb msg_cross_port llr_stuck1 llr_nowrite llr_deceptive \
	no_fault_model several back_to_back start_while_busy reset_mid_march reset_in_guard
logs := $(addprefix $(build)/,$(addsuffix .log,$(cases)))
bench_faults := bench_misses_fault bench_keeps_old_flags bench_misses_reset bench_wrong_length

.PHONY: all clean
all: $(logs) $(addprefix $(build)/,$(addsuffix .log,$(bench_faults))) $(build)/unknown_bank.log $(build)/model_match.log \
	  $(build)/model_mismatch.log
	@grep -h -e "^PASS" -e "^FIGURE" $(logs) $(build)/model_match.log
	@echo "all $(words $(cases)) BIST cases pass, the bench reports an unexpected flag and the model an unknown bank"
	@echo "the bench also fails on old flags in a second run, on a flag missing at a reset and on a wrong busy length"
	@echo "the faulty models without a fault match the kit's, and a copy with an unmasked write does not"

# the kit's models, and each with one of the two types replaced by a faulty model
$(build)/kit/tb_bist: $(bench) $(kit_1p) $(kit_2p)
	mkdir -p $(build)
	$(verilate) -Mdir $(build)/kit $(kit_1p) $(kit_2p) $(bench)

$(build)/fault_2p/tb_bist: $(bench) $(kit_1p) $(here)/faulty_sram_2p.sv
	mkdir -p $(build)
	$(verilate) -Mdir $(build)/fault_2p $(kit_1p) $(here)/faulty_sram_2p.sv $(bench)

$(build)/fault_1p/tb_bist: $(bench) $(here)/faulty_sram_1p.sv $(kit_2p)
	mkdir -p $(build)
	$(verilate) -Mdir $(build)/fault_1p $(here)/faulty_sram_1p.sv $(kit_2p) $(bench)

$(build)/fault_both/tb_bist: $(bench) $(here)/faulty_sram_1p.sv $(here)/faulty_sram_2p.sv
	mkdir -p $(build)
	$(verilate) -Mdir $(build)/fault_both $(here)/faulty_sram_1p.sv $(here)/faulty_sram_2p.sv $(bench)

# every case must end with exactly the expected flags
$(build)/clean.log: $(build)/kit/tb_bist
	$< $(simulate) +expect_fail=0000 > $@.run
	mv $@.run $@

$(build)/no_fault_model.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=0000 > $@.run
	mv $@.run $@

$(build)/msg_stuck0.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=2000 +fault_bank=u_msg_bank_5 +fault_kind=stuck0 +fault_addr=167 +fault_bit=13 > $@.run
	mv $@.run $@

$(build)/msg_nowrite.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=0100 +fault_bank=u_msg_bank_0 +fault_kind=nowrite +fault_addr=0 > $@.run
	mv $@.run $@

$(build)/msg_deceptive.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=0800 +fault_bank=u_msg_bank_3 +fault_kind=deceptive +fault_addr=200 +fault_bit=7 > $@.run
	mv $@.run $@

$(build)/msg_port_b.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=8000 +fault_bank=u_msg_bank_7 +fault_kind=port_b_read +fault_addr=255 +fault_bit=31 > $@.run
	mv $@.run $@

# the march never reads both ports of a message bank in one cycle, so a cell
# that only such reads upset must pass
$(build)/msg_disturb.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=0000 +fault_bank=u_msg_bank_6 +fault_kind=disturb +fault_addr=77 +fault_bit=5 > $@.run
	grep -q "^fault disturb at address 77 bit 5 in .*u_msg_bank_6" $@.run
	mv $@.run $@

# nor does it use one port right after the other on a word, so a word whose
# read just after a write on the other port is wrong must pass
$(build)/msg_cross_port.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=0000 +fault_bank=u_msg_bank_2 +fault_kind=cross_port +fault_addr=128 +fault_bit=9 > $@.run
	grep -q "^fault cross_port at address 128 bit 9 in .*u_msg_bank_2" $@.run
	mv $@.run $@

$(build)/llr_stuck1.log: $(build)/fault_1p/tb_bist
	$< $(simulate) +expect_fail=0080 +fault_bank=u_llr_bank_7 +fault_kind=stuck1 +fault_addr=63 +fault_bit=63 > $@.run
	mv $@.run $@

$(build)/llr_nowrite.log: $(build)/fault_1p/tb_bist
	$< $(simulate) +expect_fail=0004 +fault_bank=u_llr_bank_2 +fault_kind=nowrite +fault_addr=33 > $@.run
	mv $@.run $@

$(build)/llr_deceptive.log: $(build)/fault_1p/tb_bist
	$< $(simulate) +expect_fail=0010 +fault_bank=u_llr_bank_4 +fault_kind=deceptive +fault_addr=10 +fault_bit=0 > $@.run
	mv $@.run $@

# faults in four macros of both types, as in the sign-off bench
$(build)/several.log: $(build)/fault_both/tb_bist
	$< $(simulate) +expect_fail=a020 +fault_bank=u_llr_bank_5,u_msg_bank_5,u_msg_bank_6,u_msg_bank_7 \
	  +fault_kind=deceptive,nowrite,disturb,port_b_read +fault_addr=41,200,77,128 +fault_bit=22,0,5,17 > $@.run
	test $$(grep -c "^fault " $@.run) -eq 4
	mv $@.run $@

# A second start in the first cycle after bist_done. The fault of run 1 is
# gone in run 2 and a new one appears in run 3, so each run must show only its
# own flags.
back_to_back_faults := +fault_bank=u_msg_bank_5,u_llr_bank_3 +fault_kind=stuck0,nowrite +fault_addr=167,20 \
	+fault_bit=13,0 +fault_run=1,3

$(build)/back_to_back.log: $(build)/fault_both/tb_bist
	$< $(simulate) +expect_fail=2000,0000,0008 +gap=0 $(back_to_back_faults) > $@.run
	test $$(grep -c "^fault .*, BIST run [13] only" $@.run) -eq 2
	test $$(grep -c "^run [123]: bist_fail .* after 20492 cycles" $@.run) -eq 3
	mv $@.run $@

# starts while busy are ignored, the last one at the edge where bist_busy
# falls; the one at cycle 10000 comes after the flag is set, so a restart
# would clear it
$(build)/start_while_busy.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=0800 +busy_starts=2,10000,20492 +fault_bank=u_msg_bank_3 +fault_kind=deceptive \
	  +fault_addr=200 +fault_bit=7 > $@.run
	test $$(grep -c "^run [12]: bist_start at cycle [0-9]* while busy" $@.run) -eq 6
	mv $@.run $@

# decoder reset in pass 2 of run 1, with the flag of run 1 already set; run 2
# starts in the first cycle after the reset and must pass clean
$(build)/reset_mid_march.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=2000,0000 +reset_run=1 +reset_at=10000 +gap=0 +fault_bank=u_msg_bank_5 \
	  +fault_kind=stuck0 +fault_addr=167 +fault_bit=13 +fault_run=1 > $@.run
	grep -q "^run 1: reset at cycle 10000 with bist_fail 2000" $@.run
	mv $@.run $@

# decoder reset after BIST_EN has fallen and before bist_busy falls, then
# three idle cycles in which bist_done must stay low
$(build)/reset_in_guard.log: $(build)/fault_2p/tb_bist
	$< $(simulate) +expect_fail=0100,0000 +reset_run=1 +reset_at=20490 +gap=3 +fault_bank=u_msg_bank_0 \
	  +fault_kind=nowrite +fault_addr=0 +fault_run=1 > $@.run
	grep -q "^run 1: reset at cycle 20490 with bist_fail 0100" $@.run
	mv $@.run $@

# the bench itself must fail when a macro is flagged that it does not expect
$(build)/bench_misses_fault.log: $(build)/fault_2p/tb_bist
	! $< $(simulate) +expect_fail=0000 +fault_bank=u_msg_bank_1 +fault_kind=stuck1 +fault_addr=9 +fault_bit=0 > $@.run 2>&1
	grep -q "ERROR run 1: bist_fail 0200, expected 0000" $@.run
	mv $@.run $@

# a second run that kept the flags of the first must fail
$(build)/bench_keeps_old_flags.log: $(build)/fault_both/tb_bist
	! $< $(simulate) +expect_fail=2000,2000,2008 +gap=0 $(back_to_back_faults) > $@.run 2>&1
	grep -q "ERROR run 2: bist_fail 0000, expected 2000" $@.run
	grep -q "ERROR run 3: bist_fail 0008, expected 2008" $@.run
	mv $@.run $@

# a reset case whose flag is not yet set at the reset proves nothing, so the
# bench must fail when the flag at the reset differs
$(build)/bench_misses_reset.log: $(build)/fault_2p/tb_bist
	! $< $(simulate) +expect_fail=0000,0000 +reset_run=1 +reset_at=10000 +gap=0 +fault_bank=u_msg_bank_5 \
	  +fault_kind=stuck0 +fault_addr=167 +fault_bit=13 +fault_run=1 > $@.run 2>&1
	grep -q "ERROR run 1: bist_fail 2000 at the reset, expected 0000" $@.run
	mv $@.run $@

$(build)/bench_wrong_length.log: $(build)/kit/tb_bist
	! $< $(simulate) +expect_fail=0000 +run_cycles=20491 > $@.run 2>&1
	grep -q "ERROR run 1: busy for 20492 cycles, expected 20491" $@.run
	mv $@.run $@

# a misspelt bank must stop the run rather than leave every macro clean
$(build)/unknown_bank.log: $(build)/fault_both/tb_bist
	! $< $(simulate) +expect_fail=0000 +fault_bank=u_msg_bank6 +fault_kind=stuck1 +fault_addr=9 +fault_bit=0 > $@.run 2>&1
	grep -q "no bank u_msg_bank6 in the design" $@.run
	mv $@.run $@

# the faulty models with no fault asked for against the kit's, on random operations of every pin
match := verilator --binary --timing --assert -Wall -j 2 --timescale 1ns/1ps +define+FUNCTIONAL \
	--top-module tb_model_match -o tb_model_match
rename_2p := sed 's/^module RM_IHPSG13_2P_256x32_c2_bm_bist (/module own_2p (/'
rename_1p := sed 's/^module RM_IHPSG13_1P_64x64_c2_bm_bist (/module own_1p (/'

$(build)/match/tb_model_match: $(here)/verilator.vlt $(here)/tb_model_match.sv $(here)/faulty_sram_1p.sv \
	  $(here)/faulty_sram_2p.sv $(kit_1p) $(kit_2p)
	mkdir -p $(build)/match
	$(rename_1p) $(here)/faulty_sram_1p.sv > $(build)/match/own_1p.sv
	$(rename_2p) $(here)/faulty_sram_2p.sv > $(build)/match/own_2p.sv
	$(match) -Mdir $(build)/match $(here)/verilator.vlt $(kit_1p) $(kit_2p) $(build)/match/own_1p.sv \
	  $(build)/match/own_2p.sv $(here)/tb_model_match.sv

$(build)/model_match.log: $(build)/match/tb_model_match
	$< $(simulate) > $@.run
	grep -q "^PASS model match" $@.run
	mv $@.run $@

# the same comparison must fail on a copy whose port b writes ignore the mask
$(build)/mismatch/tb_model_match: $(here)/verilator.vlt $(here)/tb_model_match.sv $(here)/faulty_sram_1p.sv \
	  $(here)/faulty_sram_2p.sv $(kit_1p) $(kit_2p)
	mkdir -p $(build)/mismatch
	$(rename_1p) $(here)/faulty_sram_1p.sv > $(build)/mismatch/own_1p.sv
	$(rename_2p) $(here)/faulty_sram_2p.sv | sed 's/memory\[b_addr\] <= (memory\[b_addr\] & ~b_mask) | (b_data & b_mask);/memory[b_addr] <= b_data;/' \
	  > $(build)/mismatch/own_2p.sv
	grep -q "memory\[b_addr\] <= b_data;" $(build)/mismatch/own_2p.sv
	$(match) -Mdir $(build)/mismatch $(here)/verilator.vlt $(kit_1p) $(kit_2p) $(build)/mismatch/own_1p.sv \
	  $(build)/mismatch/own_2p.sv $(here)/tb_model_match.sv

$(build)/model_mismatch.log: $(build)/mismatch/tb_model_match
	! $< $(simulate) > $@.run 2>&1
	grep -q "FAIL model match" $@.run
	mv $@.run $@

clean:
	rm -rf $(build)
