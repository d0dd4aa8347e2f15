ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_dp
PACKAGE := $(ROOT)/rtl/gldpc_pkg.sv
CELLS := $(ROOT)/rtl/gldpc_clock_gate.sv $(ROOT)/tests/unit/aon/sg13g2_slgcp_1.sv
SPC_SOURCES := $(PACKAGE) $(ROOT)/rtl/gldpc_spc_proc.sv $(CELLS)
SPC_VECTORS := $(BUILD)/spc_vectors.hex
DATAPATH_SOURCES := $(PACKAGE) $(ROOT)/rtl/gldpc_spc_proc.sv $(ROOT)/rtl/gldpc_ham_proc.sv \
	$(ROOT)/rtl/gldpc_dp_syndrome.sv $(ROOT)/rtl/gldpc_datapath.sv $(CELLS)
DATAPATH_VECTORS := $(BUILD)/datapath/vectors
MODEL := $(wildcard $(ROOT)/model/*.py) $(ROOT)/tests/unit/ham/ham_golden.py
VERILATE := verilator --binary --timing -j 2 -Wno-fatal

SHUFFLED := $(BUILD)/shuffled
SHUFFLED_SOURCES := $(SHUFFLED)/gldpc_pkg.sv $(filter-out $(PACKAGE),$(DATAPATH_SOURCES))

.PHONY: test spc datapath shuffled reservation-fault mutants clean

test: spc datapath shuffled reservation-fault

spc: $(BUILD)/spc/Vtb_gldpc_spc_proc $(SPC_VECTORS)
	$< +vectors=$(SPC_VECTORS)

$(SPC_VECTORS): gen_spc_vectors.py spc_golden.py $(PACKAGE)
	python3 gen_spc_vectors.py --package $(PACKAGE) --output $@

$(BUILD)/spc/Vtb_gldpc_spc_proc: $(SPC_SOURCES) tb_gldpc_spc_proc.sv
	$(VERILATE) --assert --top-module tb_gldpc_spc_proc --Mdir $(BUILD)/spc $(SPC_SOURCES) tb_gldpc_spc_proc.sv

datapath: $(BUILD)/datapath/Vtb_gldpc_datapath $(DATAPATH_VECTORS)/expected.hex
	$< +vectors=$(DATAPATH_VECTORS)

$(DATAPATH_VECTORS)/expected.hex: gen_datapath_vectors.py spc_golden.py $(MODEL) $(PACKAGE)
	python3 gen_datapath_vectors.py --package $(PACKAGE) --output $(DATAPATH_VECTORS)

$(BUILD)/datapath/Vtb_gldpc_datapath: $(DATAPATH_SOURCES) tb_gldpc_datapath.sv
	$(VERILATE) --assert --top-module tb_gldpc_datapath --Mdir $(BUILD)/datapath $(DATAPATH_SOURCES) \
		tb_gldpc_datapath.sv

# A write reserved one cycle early must be reported by the datapath and by the bench, and the
# write side must stay closed for it, so its data are lost. mutants.py runs this on a copy that
# ignores write_reserved, which must fail here.
FAULT_BINARY ?= $(BUILD)/datapath/Vtb_gldpc_datapath
FAULT_LOG ?= $(BUILD)/reservation_fault.log

reservation-fault: $(FAULT_BINARY) $(DATAPATH_VECTORS)/expected.hex
	! $(FAULT_BINARY) +vectors=$(DATAPATH_VECTORS) +early_reservation=100 +verilator+error+limit+1000 \
		> $(FAULT_LOG).run 2>&1
	grep -q "a_reserved_write" $(FAULT_LOG).run
	grep -q "write reserved for this cycle but not presented" $(FAULT_LOG).run
	grep -q "write presented but not reserved" $(FAULT_LOG).run
	cycle=$$(sed -n 's/.*planted one cycle early, in cycle [0-9]* instead of \([0-9]*\)$$/\1/p' $(FAULT_LOG).run); \
		test -n "$$cycle" && grep -q "error in cycle $$cycle: wr_data" $(FAULT_LOG).run
	mv $(FAULT_LOG).run $(FAULT_LOG)
	@grep -m1 "planted" $(FAULT_LOG)
	@echo "the early reservation is reported and its write is lost"

# the same bench on lane permutations and offsets drawn at random
shuffled: $(SHUFFLED)/Vtb_gldpc_datapath $(SHUFFLED)/vectors/expected.hex
	$< +vectors=$(SHUFFLED)/vectors

$(SHUFFLED)/gldpc_pkg.sv: shuffle_tables.py $(PACKAGE)
	python3 shuffle_tables.py --package $(PACKAGE) --output $@ --seed 7

$(SHUFFLED)/vectors/expected.hex: gen_datapath_vectors.py spc_golden.py $(MODEL) $(SHUFFLED)/gldpc_pkg.sv
	python3 gen_datapath_vectors.py --package $(SHUFFLED)/gldpc_pkg.sv --output $(SHUFFLED)/vectors --seed 3

$(SHUFFLED)/Vtb_gldpc_datapath: $(SHUFFLED_SOURCES) tb_gldpc_datapath.sv
	$(VERILATE) --assert --top-module tb_gldpc_datapath --Mdir $(SHUFFLED) $(SHUFFLED_SOURCES) \
		tb_gldpc_datapath.sv

mutants: $(SPC_VECTORS) $(DATAPATH_VECTORS)/expected.hex
	python3 mutants.py --rtl $(ROOT)/rtl --build $(BUILD) --spc-vectors $(SPC_VECTORS) \
		--datapath-vectors $(DATAPATH_VECTORS) --cells $(CELLS)

clean:
	rm -rf $(BUILD)/spc $(BUILD)/datapath $(SHUFFLED) $(BUILD)/mutant_* $(SPC_VECTORS) $(BUILD)/reservation_fault.log*
