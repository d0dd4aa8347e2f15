THREADS ?= 4
# The product: GRADE=150 is release 1.4, the slice at the 48% outline; GRADE=c65 is release 1.5,
# the compact derivative at 65%, built from its own settings into a folder of its own.
GRADE ?= 150
ifeq ($(GRADE),150)
OUT ?= build
SETTINGS_DIR ?= flow/settings
# the slice's footprint is held to release 1.3's
FOOTPRINT_CHECK ?= check-drop-in
FLOORPLAN_TARGETS ?= release
GRADE_CHECKS ?=
HANDOFF_PAD_TOP ?= 1317.645
HANDOFF_PAD_GROWN ?= 1317.7
# the pin order document, whose x positions the hand-off LEF must match
PIN_ORDER_DOC ?= doc/pin_order
else
OUT ?= build/$(GRADE)
SETTINGS_DIR ?= flow/settings/$(GRADE)
# the derivative's footprint is held to release 1.4's, moved to its own die and taps
FOOTPRINT_CHECK ?= check-footprint
FLOORPLAN_TARGETS ?= derivative
# the framer-input hold offset is measured on the derivative's own trees
GRADE_CHECKS ?= check-port-hold-faults
HANDOFF_PAD_TOP ?= 952.403
HANDOFF_PAD_GROWN ?= 952.458
PIN_ORDER_DOC ?= doc/pin_order_$(GRADE)
endif
BUILD ?= $(OUT)/flow
# the own checks' scripts read OUT as their output folder
unexport OUT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
# the Python that holds the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlh* sg13g2_dll*
RTL ?= rtl/gldpc_pkg.sv $(filter-out rtl/gldpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOORPLAN_FLOW = flow/setup.tcl flow/floorplan.tcl flow/macros_core.tcl flow/macros_slice.tcl flow/pins.tcl flow/scan_swap.tcl flow/cell_count.tcl flow/grid_core.tcl flow/grid_slice.tcl
PLACE_FLOW = flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/clock_ports.tcl flow/scan_tree.tcl flow/report.tcl
CTS_FLOW = flow/setup.tcl flow/cts.tcl flow/macro_clock.tcl flow/clock_report.tcl
ROUTE_FLOW = flow/setup.tcl flow/route.tcl flow/block_antennas.tcl flow/port_hold.tcl

CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

CORE_SDC ?= constraints/gldpc_core.func_on.sdc
CORE_UNITS = gldpc_loader gldpc_scheduler gldpc_datapath gldpc_spc_proc gldpc_ham_proc gldpc_dp_syndrome gldpc_output gldpc_bist gldpc_llr_ram gldpc_msg_ram
SLICE_SDC ?= constraints/gldpc_slice.func_on.sdc
SLICE_UNITS = gldpc_axi_regs gldpc_power_seq gldpc_port_in gldpc_port_out gldpc_clamp gldpc_aon_counters

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

export PLATFORM_DIR SRAM_DIR MACROS DONT_USE THREADS

.PHONY: synth-core floorplan-core place-core cts-core route-core final-core views-core abstract-core check-core check-final-core image-core synth-slice floorplan-slice place-slice cts-slice route-slice final-slice check-slice check-final-slice image-slice slice-picture check-cases FORCE

synth-core: $(BUILD)/gldpc_core/synth/gldpc_core.v
floorplan-core: $(BUILD)/gldpc_core/2_floorplan.odb
place-core: $(BUILD)/gldpc_core/3_place.odb
cts-core: $(BUILD)/gldpc_core/4_cts.odb
route-core: $(BUILD)/gldpc_core/5_route.odb
final-core: $(BUILD)/gldpc_core/final/gldpc_core.gds
views-core: $(BUILD)/gldpc_core/views/gldpc_core.lef
abstract-core: views-core
check-core: check-gldpc_core
check-final-core: check-final-gldpc_core
image-core: $(BUILD)/gldpc_core/layout_place.png $(BUILD)/gldpc_core/layout_route.png $(BUILD)/gldpc_core/congestion.png
synth-slice: $(BUILD)/gldpc_slice/synth/gldpc_slice.v
floorplan-slice: $(BUILD)/gldpc_slice/2_floorplan.odb
place-slice: $(BUILD)/gldpc_slice/3_place.odb
cts-slice: $(BUILD)/gldpc_slice/4_cts.odb
route-slice: $(BUILD)/gldpc_slice/5_route.odb
final-slice: $(BUILD)/gldpc_slice/final/gldpc_slice.gds
check-slice: check-gldpc_slice
check-final-slice: check-final-gldpc_slice
image-slice: $(BUILD)/gldpc_slice/layout_place.png $(BUILD)/gldpc_slice/layout_route.png $(BUILD)/gldpc_slice/congestion.png
slice-picture: $(BUILD)/gldpc_slice/slice_layout.png

# the floorplan check must pass the good cases and fail the faulty ones, the GDS one on its overhanging well
CASES_OUT = $(BUILD)/floorplan_cases
check-cases:
	python3 scripts/check_floorplan.py --def tests/cases/floorplan/good.def --settings tests/cases/floorplan/settings.tcl
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad.def --settings tests/cases/floorplan/settings.tcl
	python3 tests/cases/floorplan/make_outline_cases.py --out $(CASES_OUT)
	python3 scripts/check_floorplan.py --stage final --def tests/cases/floorplan/good.def --gds $(CASES_OUT)/good.gds \
	  --settings tests/cases/floorplan/settings.tcl
	! python3 scripts/check_floorplan.py --stage final --def tests/cases/floorplan/good.def --gds $(CASES_OUT)/bad.gds \
	  --settings tests/cases/floorplan/settings.tcl > $(CASES_OUT)/bad.txt
	cat $(CASES_OUT)/bad.txt
	grep -q "^FAIL inside die: .* 31/0 0.240 um west" $(CASES_OUT)/bad.txt

# a stage is redone only when the content of its inputs changes: each sum file keeps its
# date unless the checksum of the inputs differs from the one it holds
define sum
	@mkdir -p $(@D)
	@{ echo '$(SUM_TEXT)'; cat $(filter-out FORCE,$^); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LEVEL, SDC, UNITS, BLACKBOX, BLOCK_LEFS, BLOCK_LIBS, CHECK_OPTIONS, BLOCK_GDS
define level
$(BUILD)/$(1)/synth.sum: SUM_TEXT = $(RTL) $(2) $(3) $(4) $(DONT_USE)
$(BUILD)/$(1)/synth.sum: $(RTL) tools/synth.tcl $(2) FORCE
	$$(sum)

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.sum
	@mkdir -p $$(@D)
	printf '%s\n' $(RTL) > $(BUILD)/$(1)/files.txt
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES=$(BUILD)/$(1)/files.txt SYNTH_SDC=$(2) \
	SYNTH_UNITS="$(3)" SYNTH_BLACKBOX="$(4)" \
	  /usr/bin/time -f "synthesis %e s" $(SYNTH) > $(BUILD)/$(1)/synth.log 2>&1

$(BUILD)/$(1)/floorplan.sum: SUM_TEXT = $(2)
$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth/$(1).v $(2) $(FLOORPLAN_FLOW) $(SETTINGS_DIR)/$(1).tcl flow/settings/$(1).tcl flow/pins/$(1).txt $(5) FORCE
	$$(sum)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sum
	LEVEL=$(1) SETTINGS=$(SETTINGS_DIR)/$(1).tcl RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=$(2) BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" \
	  /usr/bin/time -f "floorplan %e s" $(PNR) flow/floorplan.tcl > $(BUILD)/$(1)/floorplan.log 2>&1

$(BUILD)/$(1)/place.sum: SUM_TEXT = $(2)
$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/2_floorplan.odb $(2) $(PLACE_FLOW) $(SETTINGS_DIR)/$(1).tcl flow/settings/$(1).tcl $(6) FORCE
	$$(sum)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.sum
	LEVEL=$(1) SETTINGS=$(SETTINGS_DIR)/$(1).tcl RESULTS=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/2_floorplan.odb SDC=$(2) BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" \
	  /usr/bin/time -f "placement %e s" $(PNR) flow/place.tcl > $(BUILD)/$(1)/place.log 2>&1

$(BUILD)/$(1)/cts.sum: SUM_TEXT = $(2)
$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/3_place.odb $(2) $(CTS_FLOW) $(SETTINGS_DIR)/$(1).tcl flow/settings/$(1).tcl $(6) FORCE
	$$(sum)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/cts.sum
	LEVEL=$(1) SETTINGS=$(SETTINGS_DIR)/$(1).tcl RESULTS=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/3_place.odb SDC=$(2) BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" CORNERS="slow fast" \
	  /usr/bin/time -f "clock tree %e s" $(PNR) flow/cts.tcl > $(BUILD)/$(1)/cts.log 2>&1

$(BUILD)/$(1)/route.sum: SUM_TEXT = $(2)
$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/4_cts.odb $(2) $(ROUTE_FLOW) $(SETTINGS_DIR)/$(1).tcl flow/settings/$(1).tcl $(6) FORCE
	$$(sum)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/route.sum
	LEVEL=$(1) SETTINGS=$(SETTINGS_DIR)/$(1).tcl RESULTS=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/4_cts.odb SDC=$(2) BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" CORNERS="slow fast" \
	  /usr/bin/time -f "routing %e s" $(PNR) flow/route.tcl > $(BUILD)/$(1)/route.log 2>&1

$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/5_route.odb flow/setup.tcl flow/final.tcl
	LEVEL=$(1) SETTINGS=$(SETTINGS_DIR)/$(1).tcl RESULTS=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/5_route.odb SDC=$(2) BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" CORNERS="slow fast" \
	  /usr/bin/time -f "final %e s" $(PNR) flow/final.tcl > $(BUILD)/$(1)/final.log 2>&1

# the GDS holds each cell once: the kit's, the macros' and a partition's own layouts fill the DEF's cells
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def flow/stream_gds.py $(8)
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $$< --lyt $(PLATFORM_DIR)/sg13g2.lyt --top $(1) \
	  $(addprefix --lef ,$(CELL_LEFS) $(5)) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(MACROS),--gds $(SRAM_DIR)/gds/$(macro).gds) $(addprefix --gds ,$(8)) \
	  --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_.*' --out $$@ > $(BUILD)/$(1)/stream.log 2>&1 \
	  || { cat $(BUILD)/$(1)/stream.log; rm -f $$@; exit 1; }
	cat $(BUILD)/$(1)/stream.log

# one session a corner, so each view keeps its own corner's delays
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/5_route.odb flow/setup.tcl flow/views.tcl
	for corner in typ fast slow; do \
	  LEVEL=$(1) SETTINGS=$(SETTINGS_DIR)/$(1).tcl RESULTS=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/5_route.odb SDC=$(2) CORNERS=$$$$corner \
	    $(PNR) flow/views.tcl > $(BUILD)/$(1)/views_$$$$corner.log 2>&1 || exit 1; \
	done

$(BUILD)/$(1)/views/$(1)_slow.lib: $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/congestion.png: $(BUILD)/$(1)/5_route.odb flow/congestion_picture.py
	python3 flow/congestion_picture.py $(BUILD)/$(1)/reports/route_congestion.rpt $(BUILD)/$(1)/4_cts.def $$@ $(CELL_LEFS) $(5) \
	  > $(BUILD)/$(1)/congestion.log 2>&1

$(BUILD)/$(1)/layout_route.png: $(BUILD)/$(1)/5_route.odb
	QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(5)" DEF=$(BUILD)/$(1)/5_route.def IMAGE=$$@ \
	  openroad -no_splash -gui -exit flow/image.tcl > $(BUILD)/$(1)/image_route.log 2>&1

# a level above a partition counts the partition's cells at the same stage: as swapped at its floorplan, as placed
check-$(1): $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/spares_placed.csv
	python3 scripts/check_floorplan.py --stage floorplan --def $(BUILD)/$(1)/2_floorplan.def --settings $(SETTINGS_DIR)/$(1).tcl --targets $(FLOORPLAN_TARGETS) $(7) \
	  $(if $(4),--block-def $(BUILD)/$(4)/2_floorplan.def)
	python3 scripts/check_floorplan.py --stage place --def $(BUILD)/$(1)/3_place.def --settings $(SETTINGS_DIR)/$(1).tcl --targets $(FLOORPLAN_TARGETS) $(7) \
	  $(if $(4),--block-def $(BUILD)/$(4)/3_place.def) --spares $(BUILD)/$(1)/spares_placed.csv

# every shape of the final GDS, the cells' included, inside the die
check-final-$(1): $(BUILD)/$(1)/final/$(1).gds
	python3 scripts/check_floorplan.py --stage final --def $(BUILD)/$(1)/final/$(1).def --gds $(BUILD)/$(1)/final/$(1).gds \
	  --settings $(SETTINGS_DIR)/$(1).tcl

$(BUILD)/$(1)/layout_place.png: $(BUILD)/$(1)/3_place.odb
	QT_QPA_PLATFORM=offscreen BLOCK_LEFS="$(5)" DEF=$(BUILD)/$(1)/3_place.def IMAGE=$$@ \
	  openroad -no_splash -gui -exit flow/image.tcl > $(BUILD)/$(1)/image.log 2>&1
endef

# the whole slice from its GDS, with the partition's cells and macros, 1000 px wide; doc/slice_layout.png is a copy
$(BUILD)/gldpc_slice/slice_layout.png: $(BUILD)/gldpc_slice/final/gldpc_slice.gds flow/slice_picture.py
	python3 flow/slice_picture.py --gds $< --width 1000 --out $@ > $(BUILD)/gldpc_slice/slice_picture.log 2>&1 \
	  || { cat $(BUILD)/gldpc_slice/slice_picture.log; exit 1; }
	cat $(BUILD)/gldpc_slice/slice_picture.log

CORE_VIEWS = $(BUILD)/gldpc_core/views
$(eval $(call level,gldpc_core,$(CORE_SDC),$(CORE_UNITS),,,))
$(eval $(call level,gldpc_slice,$(SLICE_SDC),$(SLICE_UNITS),gldpc_core,$(CORE_VIEWS)/gldpc_core.lef,$(CORE_VIEWS)/gldpc_core_slow.lib,--lef $(CORE_VIEWS)/gldpc_core.lef,$(BUILD)/gldpc_core/final/gldpc_core.gds))

# release 1.5, the compact derivative: its layout, sign-off and hand-off
.PHONY: layout-c65 signoff-c65 handoff-c65
layout-c65:
	$(MAKE) GRADE=c65 final-core views-core final-slice
signoff-c65:
	$(MAKE) GRADE=c65 signoff
handoff-c65:
	$(MAKE) GRADE=c65 handoff check-handoff-faults

FORCE:
