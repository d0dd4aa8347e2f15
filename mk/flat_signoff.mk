FLAT_DB = $(BUILD)/gldpc_slice_flat
FLAT_DEF = $(FLAT_DB)/final/gldpc_slice_flat.def
FLAT_GDS = $(FLAT_DB)/final/gldpc_slice_flat.gds
FLAT_NETLIST = $(FLAT_DB)/final/gldpc_slice_flat.v
FLAT_SYNTH = $(FLAT_DB)/synth/gldpc_slice_flat.v
FLAT_SUMMARY = $(FLAT_DB)/final/assembly.txt
FLAT_XOR ?= $(OUT)/flat_xor
# set here as in mk/handoff.mk, which is read after this file
HANDOFF ?= $(OUT)/handoff
FLAT_REFERENCE = $(HANDOFF)/gldpc_slice.gds
# the release's flat layout, which the checks below read; the rules here build release 1.2's
RELEASE_FLAT_GDS = $(RELEASE_FLAT)/final/gldpc_slice_flat.gds

.PHONY: flat-db check-flat-xor check-flat-xor-fault

flat-db: $(FLAT_GDS) $(FLAT_NETLIST) $(FLAT_SYNTH)

# the partition's cells, nets, supplies and rows at u_core's place in the slice, every partition pin joined
# to the slice net on it
$(FLAT_DEF) $(FLAT_SUMMARY) &: $(BUILD)/gldpc_slice/final/gldpc_slice.def $(BUILD)/gldpc_core/final/gldpc_core.def \
  flow/assemble_flat.py constraints/gldpc_slice.upf
	mkdir -p $(FLAT_DB)/final
	/usr/bin/time -f "assembly %e s, %M kB" python3 flow/assemble_flat.py def \
	  --top-def $(BUILD)/gldpc_slice/final/gldpc_slice.def --block-def $(BUILD)/gldpc_core/final/gldpc_core.def \
	  --instance u_core $(addprefix --lef ,$(CELL_LEFS)) --upf constraints/gldpc_slice.upf \
	  --out $(FLAT_DEF) --summary $(FLAT_SUMMARY) > $(FLAT_DB)/assembly.log 2>&1 \
	  || { cat $(FLAT_DB)/assembly.log; exit 1; }
	cat $(FLAT_DB)/assembly.log

# the open database reads the assembly back, holds its counts and placement, and writes its netlist
$(FLAT_NETLIST): $(FLAT_DEF) $(FLAT_SUMMARY) flow/check_flat_db.tcl
	CELL_LEFS="$(CELL_LEFS)" FLAT_DEF=$(FLAT_DEF) FLAT_SUMMARY=$(FLAT_SUMMARY) FLAT_NETLIST=$@.tmp \
	  openroad -no_splash -threads $(THREADS) -exit flow/check_flat_db.tcl > $(FLAT_DB)/read.log 2>&1 \
	  || { grep -v '^\[INFO' $(FLAT_DB)/read.log | tail -20; rm -f $@.tmp; exit 1; }
	! grep -E '^\[(ERROR|WARNING)' $(FLAT_DB)/read.log
	grep '^flat database' $(FLAT_DB)/read.log
	mv $@.tmp $@

$(FLAT_GDS): $(FLAT_DEF) flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --lyt $(PLATFORM_DIR)/sg13g2.lyt --top gldpc_slice \
	  $(addprefix --lef ,$(CELL_LEFS)) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(MACROS),--gds $(SRAM_DIR)/gds/$(macro).gds) \
	  --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_.*' --out $@ > $(FLAT_DB)/stream.log 2>&1 \
	  || { cat $(FLAT_DB)/stream.log; rm -f $@; exit 1; }
	cat $(FLAT_DB)/stream.log

# the slice's synthesized netlist with the partition's below it, read as one hierarchy
FLAT_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

$(FLAT_SYNTH): $(BUILD)/gldpc_slice/synth/gldpc_slice.v $(BUILD)/gldpc_core/synth/gldpc_core.v flow/assemble_flat.py
	mkdir -p $(@D)
	python3 flow/assemble_flat.py netlist --top-netlist $(BUILD)/gldpc_slice/synth/gldpc_slice.v \
	  --block-netlist $(BUILD)/gldpc_core/synth/gldpc_core.v --block gldpc_core --instance u_core --out $(@D)/linked.v
	yosys -q -l $(@D)/hierarchy.log -p "$(foreach lib,$(FLAT_LIBERTY),read_liberty -lib $(lib);) \
	  read_verilog $(@D)/linked.v; hierarchy -check -top gldpc_slice; stat" > /dev/null
	grep -A 5 '=== design hierarchy ===' $(@D)/hierarchy.log | tail -2
	mv $(@D)/linked.v $@

# The partition's own port shapes and labels are left out of the hand-off side: the flat layout draws
# those pins as metal of the slice nets, and the XOR of the drawing layers holds that metal.
FLAT_XOR_RUN = $(KLAYOUT_PYTHON) scripts/gds_xor.py compare --top gldpc_slice --dissolve gldpc_core \
  --port-datatype 2 --port-datatype 25 --threads $(THREADS)

check-flat-xor: $(RELEASE_FLAT_GDS) $(FLAT_REFERENCE) scripts/gds_xor.py
	mkdir -p $(FLAT_XOR)
	/usr/bin/time -f "xor %e s, %M kB" $(FLAT_XOR_RUN) --gds $(RELEASE_FLAT_GDS) --reference $(FLAT_REFERENCE) \
	  > $(FLAT_XOR)/xor.txt 2>&1; status=$$?; cat $(FLAT_XOR)/xor.txt; exit $$status

# A Metal3 square and a TopMetal2 square planted in free spots, a layout without shapes and a missing top
# cell must each fail.
FLAT_FAULT = $(FLAT_XOR)/fault
check-flat-xor-fault: $(RELEASE_FLAT_GDS) $(FLAT_REFERENCE) scripts/gds_xor.py
	mkdir -p $(FLAT_FAULT)
	$(KLAYOUT_PYTHON) scripts/gds_xor.py fault --gds $(RELEASE_FLAT_GDS) --top gldpc_slice --layer 30/0 \
	  --box 1000 5 1001 6 --out $(FLAT_FAULT)/metal3.gds
	! $(FLAT_XOR_RUN) --gds $(FLAT_FAULT)/metal3.gds --reference $(FLAT_REFERENCE) > $(FLAT_FAULT)/metal3.txt 2>&1
	grep "^FAIL" $(FLAT_FAULT)/metal3.txt
	grep -q "^FAIL gds xor: 30/0: 1 polygons, 1.0000 um2 differ" $(FLAT_FAULT)/metal3.txt
	$(KLAYOUT_PYTHON) scripts/gds_xor.py fault --gds $(RELEASE_FLAT_GDS) --top gldpc_slice --layer 134/0 \
	  --box 1400 900 1405 905 --out $(FLAT_FAULT)/topmetal2.gds
	! $(FLAT_XOR_RUN) --gds $(FLAT_FAULT)/topmetal2.gds --reference $(FLAT_REFERENCE) > $(FLAT_FAULT)/topmetal2.txt 2>&1
	grep "^FAIL" $(FLAT_FAULT)/topmetal2.txt
	grep -q "^FAIL gds xor: 134/0 is present in the layout only" $(FLAT_FAULT)/topmetal2.txt
	$(KLAYOUT_PYTHON) scripts/gds_xor.py fault --gds $(RELEASE_FLAT_GDS) --top gldpc_slice --empty --out $(FLAT_FAULT)/empty.gds
	! $(FLAT_XOR_RUN) --gds $(FLAT_FAULT)/empty.gds --reference $(FLAT_REFERENCE) > $(FLAT_FAULT)/empty.txt 2>&1
	grep "^FAIL" $(FLAT_FAULT)/empty.txt
	grep -q "^FAIL gds xor: the layout .* is empty under gldpc_slice" $(FLAT_FAULT)/empty.txt
	! $(KLAYOUT_PYTHON) scripts/gds_xor.py compare --top gldpc_core --gds $(RELEASE_FLAT_GDS) --reference $(FLAT_REFERENCE) \
	  > $(FLAT_FAULT)/top.txt 2>&1
	cat $(FLAT_FAULT)/top.txt
	grep -q "^FAIL gds xor: the layout .* has no cell gldpc_core" $(FLAT_FAULT)/top.txt
	@echo "PASS flat xor fault: the XOR fails on a planted Metal3 square, on a layer that one side lacks," \
	  "on an empty layout and on a missing top cell"

# The assembly must stop on the partition placed FS and on a section that it does not read.
FLAT_DB_FAULT ?= $(RELEASE_FLAT)/fault
FLAT_ASSEMBLE_FAULT = python3 flow/assemble_flat.py def --block-def $(BUILD)/gldpc_core/final/gldpc_core.def \
  --instance u_core $(addprefix --lef ,$(CELL_LEFS)) --upf constraints/gldpc_slice.upf

.PHONY: check-flat-db-fault
check-flat-db-fault: $(RELEASE_SLICE)/final/gldpc_slice.def $(BUILD)/gldpc_core/final/gldpc_core.def flow/assemble_flat.py
	mkdir -p $(FLAT_DB_FAULT)
	sed 's/^\( *- u_core gldpc_core + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/' $< > $(FLAT_DB_FAULT)/flipped.def
	! cmp -s $< $(FLAT_DB_FAULT)/flipped.def
	! $(FLAT_ASSEMBLE_FAULT) --top-def $(FLAT_DB_FAULT)/flipped.def --out $(FLAT_DB_FAULT)/flipped_flat.def \
	  --summary $(FLAT_DB_FAULT)/flipped.txt > $(FLAT_DB_FAULT)/flipped.log 2>&1
	cat $(FLAT_DB_FAULT)/flipped.log
	grep -q "u_core is placed FS, only N is handled" $(FLAT_DB_FAULT)/flipped.log
	sed 's/^END PINS$$/END PINS\nBLOCKAGES 1 ;\n    - PLACEMENT RECT ( 0 0 ) ( 4800 3780 ) ;\nEND BLOCKAGES/' $< > $(FLAT_DB_FAULT)/blockage.def
	! $(FLAT_ASSEMBLE_FAULT) --top-def $(FLAT_DB_FAULT)/blockage.def --out $(FLAT_DB_FAULT)/blockage_flat.def \
	  --summary $(FLAT_DB_FAULT)/blockage.txt > $(FLAT_DB_FAULT)/blockage.log 2>&1
	cat $(FLAT_DB_FAULT)/blockage.log
	grep -q "'BLOCKAGES 1 ;' before SPECIALNETS is not handled" $(FLAT_DB_FAULT)/blockage.log
	@echo "PASS flat db fault: the assembly stops on a flipped partition and on a section that it does not read"

# the flat runs' figures beside the levels' runs and the project's flat timing
SIGNOFF_RUNS ?= $(SIGNOFF_OUT)
FLAT_COMPARE ?= $(OUT)/flat_compare.rst
.PHONY: compare-flat
compare-flat:
	python3 scripts/compare_runs.py --flat $(SIGNOFF_RUNS)/$(RELEASE_FLAT_RUN)/report.json \
	  --streaming $(SIGNOFF_RUNS)/$(RELEASE_FLAT_STREAMING_RUN)/report.json --core $(SIGNOFF_RUNS)/gldpc_core_$(GRADE)/report.json \
	  --slice $(SIGNOFF_RUNS)/$(RELEASE_SLICE_RUN)/report.json --flat-timing $(FLAT_OUT)/summary.txt > $(FLAT_COMPARE)
	grep -c "^   \* - " $(FLAT_COMPARE)
