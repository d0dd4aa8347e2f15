ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_ham
CELLS := $(ROOT)/rtl/gldpc_clock_gate.sv $(ROOT)/tests/unit/aon/sg13g2_slgcp_1.sv
SOURCES := $(ROOT)/rtl/gldpc_pkg.sv $(ROOT)/rtl/gldpc_ham_proc.sv $(CELLS)
BENCH := tb_gldpc_ham_proc.sv
VECTORS := $(BUILD)/vectors.hex

.PHONY: test mutants clean

test: $(BUILD)/obj/Vtb_gldpc_ham_proc $(VECTORS)
	$< +vectors=$(VECTORS)

$(VECTORS): gen_vectors.py ham_golden.py $(ROOT)/rtl/gldpc_pkg.sv $(wildcard $(ROOT)/model/*.py)
	python3 gen_vectors.py --package $(ROOT)/rtl/gldpc_pkg.sv --output $@

$(BUILD)/obj/Vtb_gldpc_ham_proc: $(SOURCES) $(BENCH)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module tb_gldpc_ham_proc \
		--Mdir $(BUILD)/obj $(SOURCES) $(BENCH)

# each mutant must make the bench fail
MUTANTS := \
	's/if (upper.least_magnitude < lower.least_magnitude)/if (upper.least_magnitude <= lower.least_magnitude)/' \
	's/if (lower.next_magnitude <= upper.least_magnitude)/if (lower.next_magnitude < upper.least_magnitude)/' \
	's/(s < 2 || !graded_identical)/(s < 2)/' \
	's/return 4.sd7;/return 4'"'"'sd6;/' \
	's/assign out_valid = valid_pipe\[L_HAM-1\];/assign out_valid = valid_pipe[L_HAM-2];/' \
	's/valid_pipe <= .0;/valid_pipe <= valid_pipe;/'

mutants: $(VECTORS)
	@number=0; \
	for edit in $(MUTANTS); do \
		number=$$((number + 1)); \
		folder=$(BUILD)/mutant_$$number; \
		mkdir -p $$folder; \
		sed "$$edit" $(ROOT)/rtl/gldpc_ham_proc.sv > $$folder/gldpc_ham_proc.sv; \
		if cmp -s $(ROOT)/rtl/gldpc_ham_proc.sv $$folder/gldpc_ham_proc.sv; then \
			echo "mutant $$number: edit matches nothing"; exit 1; \
		fi; \
		verilator --binary --timing --assert --timescale 1ns/1ps -j 2 --top-module tb_gldpc_ham_proc \
			--Mdir $$folder/obj $(ROOT)/rtl/gldpc_pkg.sv $$folder/gldpc_ham_proc.sv $(CELLS) $(BENCH) > $$folder/build.log 2>&1 || exit 1; \
		$$folder/obj/Vtb_gldpc_ham_proc +vectors=$(VECTORS) > $$folder/run.log 2>&1; \
		if ! grep -Eq 'passed, [1-9][0-9]* failed' $$folder/run.log; then \
			echo "mutant $$number: survived"; exit 1; \
		fi; \
		echo "mutant $$number: killed, $$(grep -m1 'passed,' $$folder/run.log)"; \
	done

clean:
	rm -rf $(BUILD)/obj $(BUILD)/mutant_* $(VECTORS)
