EQUIV ?= build/equiv
EQUIV_THREADS ?= 2
EQUIV_WALL ?= 600
EQUIV_CORE_DESIGN ?= designs/gldpc_core.json
EQUIV_SLICE_DESIGN ?= design.json
EQUIV_CORE_DEF ?= $(BUILD)/gldpc_core/3_place.def
EQUIV_SLICE_DEF ?= $(BUILD)/gldpc_slice/3_place.def
EQUIV_CORE_LEF ?= $(BUILD)/gldpc_core/gldpc_core.lef

# a gate of the loader and one of the register file, swapped in a copy that must fail
EQUIV_CORE_FAULT ?= --cell sg13g2_nand2_1 --into sg13g2_nor2_1 --within u_loader.
EQUIV_SLICE_FAULT ?= --cell sg13g2_nand2_1 --into sg13g2_nor2_1 --within u_axi_regs.

.PHONY: equiv-core equiv-slice equiv-core-fault equiv-slice-fault

equiv-core: $(EQUIV)/gldpc_core/in/reference.v $(EQUIV)/gldpc_core/in/placed.v
	$(call equiv_run,gldpc_core,core.yaml)

equiv-slice: $(EQUIV)/gldpc_slice/in/reference.v $(EQUIV)/gldpc_slice/in/placed.v
	$(call equiv_run,gldpc_slice,slice.yaml)

equiv-core-fault: $(EQUIV)/gldpc_core/in/reference.v $(EQUIV)/gldpc_core/in/placed.v
	$(call equiv_fault,gldpc_core,$(EQUIV_CORE_FAULT),core.yaml)

equiv-slice-fault: $(EQUIV)/gldpc_slice/in/reference.v $(EQUIV)/gldpc_slice/in/placed.v
	$(call equiv_fault,gldpc_slice,$(EQUIV_SLICE_FAULT),slice.yaml)

# slow corner, macros last
EQUIV_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach file,$(1),'$(file)'))

equiv_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# FOLDER, TEMPLATE
define equiv_job
	sed -e "s|@LIBERTY@|$(call equiv_list,$(realpath $(EQUIV_LIBERTY)))|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv/$(2) > $(1)/job.yaml
	rm -f $(1)/report.json $(1)/eqcheck.log $(1)/eqcheck.out
endef

# the checker refuses a path through a symbolic link, and build/ is one, so it runs in the real folder
define equiv_run
	$(call equiv_job,$(EQUIV)/$(1),$(2))
	cd -P $(EQUIV)/$(1) && /usr/bin/time -f "equivalence %e s" -a -o eqcheck.out \
	  eqcheck --config job.yaml >> eqcheck.out 2>&1 \
	  || { grep -h -E 'Verdict|diagnosis|equivalence' eqcheck.out; exit 1; }
	grep -h -E 'Verdict|equivalence' $(EQUIV)/$(1)/eqcheck.out
endef

# the altered copy passes only when the checker finds the difference (exit 1)
define equiv_fault
	rm -rf $(EQUIV)/$(1)_fault
	mkdir -p $(EQUIV)/$(1)_fault/in
	cp $(EQUIV)/$(1)/in/reference.v $(EQUIV)/$(1)/in/reference.v.boxes $(EQUIV)/$(1)_fault/in
	python3 tools/equiv/swap_gate.py $(2) $(EQUIV)/$(1)/in/placed.v $(EQUIV)/$(1)_fault/in/placed.v
	$(call equiv_job,$(EQUIV)/$(1)_fault,$(3))
	cd -P $(EQUIV)/$(1)_fault || exit 1; status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	  grep -h -E 'Verdict|suspect' eqcheck.out; test $$status -eq 1
endef

# LEVEL, DESIGN, DEF, BLOCK_LEFS, REFERENCE_OPTIONS
define equiv_level
$(EQUIV)/$(1)/in/reference.v: $(2) $(call equiv_files,$(2)) tools/equiv.mk
	@mkdir -p $$(@D)
	test -n "$(call equiv_files,$(2))"
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(5) --remove-port scan_out \
	  -o $$@ --findings $$(@D)/findings.txt $(call equiv_files,$(2)) > $(EQUIV)/$(1)/reference.log 2>&1

$(EQUIV)/$(1)/in/placed.v: $(3) $(4) tools/equiv/placed_netlist.tcl tools/equiv/remove_ports.py
	@mkdir -p $$(@D)
	DEF=$(3) NETLIST=$(EQUIV)/$(1)/placed.v BLOCK_LEFS="$(4)" \
	  openroad -no_splash -exit tools/equiv/placed_netlist.tcl > $(EQUIV)/$(1)/placed.log 2>&1
	python3 tools/equiv/remove_ports.py --top $(1) --port scan_out $(EQUIV)/$(1)/placed.v $$@
endef

$(eval $(call equiv_level,gldpc_core,$(EQUIV_CORE_DESIGN),$(EQUIV_CORE_DEF),,))
$(eval $(call equiv_level,gldpc_slice,$(EQUIV_SLICE_DESIGN),$(EQUIV_SLICE_DEF),$(EQUIV_CORE_LEF),--blackbox gldpc_core))

# the flow writes each DEF beside its database
$(BUILD)/gldpc_core/3_place.def: $(BUILD)/gldpc_core/3_place.odb ;
$(BUILD)/gldpc_slice/3_place.def: $(BUILD)/gldpc_slice/3_place.odb ;
