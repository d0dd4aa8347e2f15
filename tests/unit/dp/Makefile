ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_dp
PACKAGE := $(ROOT)/rtl/gldpc_pkg.sv
SPC_SOURCES := $(PACKAGE) $(ROOT)/rtl/gldpc_spc_proc.sv
SPC_VECTORS := $(BUILD)/spc_vectors.hex
DATAPATH_SOURCES := $(PACKAGE) $(ROOT)/rtl/gldpc_spc_proc.sv $(ROOT)/rtl/gldpc_ham_proc.sv \
	$(ROOT)/rtl/gldpc_dp_syndrome.sv $(ROOT)/rtl/gldpc_datapath.sv
DATAPATH_VECTORS := $(BUILD)/datapath/vectors
MODEL := $(wildcard $(ROOT)/model/*.py) $(ROOT)/tests/unit/ham/ham_golden.py
VERILATE := verilator --binary --timing -j 2 -Wno-fatal

SHUFFLED := $(BUILD)/shuffled
SHUFFLED_SOURCES := $(SHUFFLED)/gldpc_pkg.sv $(filter-out $(PACKAGE),$(DATAPATH_SOURCES))

.PHONY: test spc datapath shuffled mutants clean

test: spc datapath shuffled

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
		--datapath-vectors $(DATAPATH_VECTORS)

clean:
	rm -rf $(BUILD)/spc $(BUILD)/datapath $(SHUFFLED) $(BUILD)/mutant_* $(SPC_VECTORS)
