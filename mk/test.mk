CI_OUT ?= build/ci
SIGNOFF ?= signoff

.PHONY: test test-model test-units test-bench test-flow test-early check-placed-core signoff

# what CI runs, from a clean checkout
test: test-model test-units test-bench test-flow test-early

test-model:
	python3 -m pytest -q model/tests

# the unit benches expect their build folders to exist
test-units:
	mkdir -p build/unit_ham build/unit_dp build/unit_mem build/bist build/unit_aon build/unit_ctl
	$(MAKE) -C tests/unit/ham test
	$(MAKE) -C tests/unit/dp test
	$(MAKE) -C tests/unit/mem
	$(MAKE) -C tests/bist
	$(MAKE) -C tests/unit/aon run
	$(MAKE) check-clamp-readers check-clamp-readers-fault

test-bench:
	$(SIGNOFF) run signoff/gldpc_slice_150.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/slice_function
	$(SIGNOFF) run signoff/gldpc_core_150.toml --only lock,design,bench --out $(CI_OUT)/core_function
	$(SIGNOFF) run signoff/gldpc_slice_flat_150.toml --only lock,design --out $(CI_OUT)/flat_function
	for config in gldpc_core_c65 gldpc_slice_c65 gldpc_slice_flat_c65; do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design --out $(CI_OUT)/$${config}_function || exit 1; \
	done
	python3 scripts/check_design_files.py design.json designs/gldpc_slice_flat.json --macro gldpc_core
	! python3 scripts/check_design_files.py design.json design.json --macro gldpc_core

# the flow through the partition's clock tree, its checks and its equivalence
test-flow: place-core check-core check-placed-core check-spares-cts check-cases equiv-core equiv-core-fault

# the spare flops stay free and every spare keeps its place through the tree builder
.PHONY: check-spares-cts
check-spares-cts: $(BUILD)/gldpc_core/4_cts.odb $(BUILD)/gldpc_core/spares_placed.csv
	python3 scripts/spare_map.py check --map $(BUILD)/gldpc_core/spares_placed.csv --def $(BUILD)/gldpc_core/4_cts.def \
	  --lef $(SPARE_LEF)

check-placed-core: $(BUILD)/gldpc_core/3_place.odb $(BUILD)/gldpc_core/spares_placed.csv
	LEVEL=gldpc_core DEF=$(BUILD)/gldpc_core/3_place.def SDC=$(CORE_SDC) SPARE_MAP=$(BUILD)/gldpc_core/spares_placed.csv \
	  openroad -exit -no_splash -threads $(THREADS) flow/check_placed.tcl > $(BUILD)/gldpc_core/check_placed.log 2>&1 \
	  || { grep -v '^\[INFO' $(BUILD)/gldpc_core/check_placed.log | tail -40; exit 1; }
	tail -1 $(BUILD)/gldpc_core/check_placed.log

# the partition on its placed DEF, the top, which CI does not place, on its synthesized netlist
test-early: place-core synth-slice
	$(SIGNOFF) run signoff/gldpc_core_150.toml --early $(BUILD)/gldpc_core/3_place.def --out $(CI_OUT)/core_early
	$(SIGNOFF) run signoff/gldpc_slice_150.toml --early $(BUILD)/gldpc_slice/synth/gldpc_slice.v --out $(CI_OUT)/slice_early

# every level to GDS and the full sign-off, then the project's own checks on the final layouts
FINAL_CORE = $(BUILD)/gldpc_core/final/gldpc_core.def
FINAL_SLICE = $(BUILD)/gldpc_slice/final/gldpc_slice.def

signoff: final-core views-core final-slice
	$(SIGNOFF) run signoff/gldpc_core_$(GRADE).toml --release -j $(THREADS)
	rm -rf $(CORE_SIGNOFF_PARASITICS)
	$(MAKE) core-signoff-parasitics
	$(MAKE) core-signoff-views
	$(SIGNOFF) run signoff/gldpc_slice_$(GRADE).toml -j $(THREADS)
	$(MAKE) flat-db check-flat-db-fault
	$(SIGNOFF) run signoff/gldpc_slice_flat_$(GRADE).toml --release -j $(THREADS)
	$(SIGNOFF) run signoff/gldpc_slice_flat_$(GRADE).toml -D workload=streaming --only bench,placement,power,ir,goals -j $(THREADS)
	$(MAKE) check-flat-xor check-flat-xor-fault
	$(MAKE) check-ir-strip check-ir-strip-fault
	$(MAKE) check-lvs-slice check-lvs-slice-fault
	$(MAKE) check-upf check-upf-fault
	$(MAKE) check-mutant-proofs check-mutant-tests
	$(MAKE) check-final-core check-final-slice
	$(MAKE) check-spares check-spares-fault
	$(MAKE) check-flat compare-flat
	$(MAKE) power-133 power-133-fault
	$(MAKE) check-scan check-bist-netlist LEVEL=gldpc_core NETLIST=$(FINAL_CORE)
	$(MAKE) check-scan check-bist-netlist LEVEL=gldpc_slice NETLIST=$(FINAL_SLICE) PARTITION_NETLIST=$(FINAL_CORE)
	$(MAKE) check-reset4 LEVEL=gldpc_slice NETLIST=$(FINAL_SLICE) PARTITION_NETLIST=$(FINAL_CORE)
	$(MAKE) check-clamp check-clamp-readers check-clamp-readers-fault
	$(if $(GRADE_CHECKS),$(MAKE) $(GRADE_CHECKS))
	$(MAKE) check-gldpc_core check-gldpc_slice
