HANDOFF ?= $(OUT)/handoff
HANDOFF_WORK ?= $(OUT)/h_handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_SUPPLY_LAYER = TopMetal1
HANDOFF_PIN_LAYER = Metal2
# the views are read back by the open timer, which the chip's integration uses, not by the tool that wrote them
LIBERTY_READER ?= openroad -no_splash -exit -threads 1

# the sign-off runs name their parasitics by the libraries' corners
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C

HANDOFF_SDC = gldpc_slice.func_on.sdc gldpc_slice.func_off.sdc gldpc_slice.shift.sdc gldpc_core.func_on.sdc gldpc_core.shift.sdc
HANDOFF_SOURCED = $(sort $(notdir $(shell sed -n 's/^source \(constraints\/[^ ]*\).*/\1/p' $(addprefix constraints/,$(HANDOFF_SDC)))))
CORE_WORK_VIEWS = $(HANDOFF_WORK)/gldpc_core/views

# Every sign-off run empties its folder, so the partition's parasitics and the DEF that they were
# extracted from are copied out after its run. The copy is held to the final layout when it is made.
CORE_SIGNOFF_PARASITICS = $(BUILD)/gldpc_core/signoff_parasitics
HANDOFF_PARASITICS_gldpc_core = $(CORE_SIGNOFF_PARASITICS)
HANDOFF_PARASITICS_gldpc_slice = $(SIGNOFF_OUT)/$(RELEASE_SLICE_RUN)/parasitics
HANDOFF_SIGNOFF_DEF_gldpc_core = $(CORE_SIGNOFF_PARASITICS)/final.def
HANDOFF_SIGNOFF_DEF_gldpc_slice = $(SIGNOFF_OUT)/$(RELEASE_SLICE_RUN)/layout/final.def

# the kit's SRAM views at each corner; the fast one is characterized at -55 C
HANDOFF_SRAM_CORNER_slow = slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ = typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast = fast_1p32V_m55C
# an open timer that reads the hand-off files as the chip will
HANDOFF_TIMER ?= sta -no_splash -exit -threads 1

.PHONY: handoff check-upf check-upf-fault check-handoff-faults pin-order check-handoff-sdc check-handoff-sdc-fault \
  check-views-flat check-views-flat-fault core-signoff-parasitics core-signoff-parasitics-fault core-signoff-views

define handoff_newline


endef

# LEVEL, SDC, POWER_NETS, GROUND_NETS, BLOCK_LEFS, BLOCK_LIBS, PIN_ORDER_OPTIONS, SIGNOFF_CONFIG
define handoff_level
$(HANDOFF_WORK)/$(1)/views/$(1).lef $(HANDOFF_WORK)/$(1)/views/$(1)_ports.tsv $(HANDOFF_WORK)/$(1)/views/$(1)_supply_shapes.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/views/$(1)_$(corner).lib) &: \
  $(RELEASE_ODB_$(1)) $(2) flow/setup.tcl flow/handoff_views.tcl $(5) $(6) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS_$(1))/$(SIGNOFF_CORNER_$(corner)).spef)
	mkdir -p $(HANDOFF_WORK)/$(1)
	for view in abstract $(HANDOFF_CORNERS); do \
	  kind=liberty; corner=$$$$view; \
	  if [ $$$$view = abstract ]; then kind=abstract; corner=slow; fi; \
	  spef=$(HANDOFF_PARASITICS_$(1))/$$$$(case $$$$corner in slow) echo $(SIGNOFF_CORNER_slow);; typ) echo $(SIGNOFF_CORNER_typ);; fast) echo $(SIGNOFF_CORNER_fast);; esac).spef; \
	  LEVEL=$(1) RESULTS=$(HANDOFF_WORK)/$(1) DATABASE=$(RELEASE_ODB_$(1)) VIEW_SDC=$(2) VIEW=$$$$kind CORNERS=$$$$corner \
	  SPEF=$$$$spef BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" /usr/bin/time -f "$(1) $$$$view %e s" \
	    $(PNR) flow/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/views_$$$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/views_$$$$view.log; exit 1; }; \
	  tail -1 $(HANDOFF_WORK)/$(1)/views_$$$$view.log; \
	done

$(HANDOFF)/$(1)_%.lib: $(HANDOFF_WORK)/$(1)/views/$(1)_%.lib $(HANDOFF_WORK)/$(1)/views/$(1)_ports.tsv \
  scripts/handoff_liberty.py flow/handoff_liberty_check.tcl
	mkdir -p $(HANDOFF_WORK)/$(1)/checked $$(@D)
	python3 scripts/handoff_liberty.py annotate $$< $(HANDOFF_WORK)/$(1)/checked/$$(@F) \
	  --supplies $(HANDOFF_WORK)/$(1)/views/$(1)_ports.tsv $(foreach net,$(3),--power $(net)) $(foreach net,$(4),--ground $(net))
	python3 scripts/handoff_liberty.py check $(HANDOFF_WORK)/$(1)/checked/$$(@F) \
	  --supplies $(HANDOFF_WORK)/$(1)/views/$(1)_ports.tsv $(foreach net,$(3) $(4),--require $(net))
	LIBERTY=$(HANDOFF_WORK)/$(1)/checked/$$(@F) LEVEL=$(1) SUPPLY_PINS="$(3) $(4)" \
	  $(LIBERTY_READER) flow/handoff_liberty_check.tcl > $(HANDOFF_WORK)/$(1)/read_$$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/$(1)/read_$$*.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/$(1)/read_$$*.log
	cp $(HANDOFF_WORK)/$(1)/checked/$$(@F) $$@

$(HANDOFF)/$(1).lef: $(HANDOFF_WORK)/$(1)/views/$(1).lef $(HANDOFF_WORK)/$(1)/views/$(1)_supply_shapes.tsv $(8) \
  scripts/handoff_lef.py scripts/pin_order.py flow/pins/$(1).txt $(PIN_ORDER_DOC).rst $(PIN_ORDER_DOC).csv
	mkdir -p $(HANDOFF_WORK)/$(1)/checked $$(@D)
	python3 scripts/handoff_lef.py annotate $$< $(HANDOFF_WORK)/$(1)/checked/$(1).lef --config $(8) \
	  --shapes $(HANDOFF_WORK)/$(1)/views/$(1)_supply_shapes.tsv --layer $(HANDOFF_SUPPLY_LAYER) $(foreach net,$(4),--ground $(net))
	python3 scripts/handoff_lef.py check $(HANDOFF_WORK)/$(1)/checked/$(1).lef --config $(8) --layer $(HANDOFF_SUPPLY_LAYER) \
	  --shapes $(HANDOFF_WORK)/$(1)/views/$(1)_supply_shapes.tsv
	python3 scripts/pin_order.py check $(HANDOFF_WORK)/$(1)/checked/$(1).lef --order flow/pins/$(1).txt \
	  --layer $(HANDOFF_PIN_LAYER) $(7)
	cp $(HANDOFF_WORK)/$(1)/checked/$(1).lef $$@

$(HANDOFF)/$(1).v $(HANDOFF)/$(1).pg.v &: $(RELEASE_ODB_$(1)) $(RELEASE_LAYOUT_$(1))/final/$(1).gds flow/setup.tcl \
  flow/handoff_netlist.tcl scripts/handoff_files.py $(HANDOFF)/$(1).lef $(5) $(6)
	mkdir -p $(HANDOFF_WORK)/$(1) $$(@D)
	LEVEL=$(1) RESULTS=$(HANDOFF_WORK)/$(1) DATABASE=$(RELEASE_ODB_$(1)) SDC=$(2) BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" \
	  NETLIST_OUT=$(HANDOFF_WORK)/$(1)/netlist /usr/bin/time -f "$(1) netlist %e s" \
	  $(PNR) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
	python3 scripts/handoff_files.py netlist --level $(1) --verilog $(HANDOFF_WORK)/$(1)/netlist/$(1).v \
	  --pg-verilog $(HANDOFF_WORK)/$(1)/netlist/$(1).pg.v --lef $(HANDOFF)/$(1).lef --final $(RELEASE_LAYOUT_$(1))/final/$(1).v
	cp $(HANDOFF_WORK)/$(1)/netlist/$(1).v $(HANDOFF_WORK)/$(1)/netlist/$(1).pg.v $$(@D)

# parasitics of the sign-off run, which extracted exactly this layout at each corner
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef) &: $(RELEASE_LAYOUT_$(1))/final/$(1).gds scripts/handoff_files.py \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS_$(1))/$(SIGNOFF_CORNER_$(corner)).spef)
	mkdir -p $(HANDOFF)
	python3 scripts/handoff_files.py spef --level $(1) --final-def $(RELEASE_LAYOUT_$(1))/final/$(1).def \
	  --signoff-def $(HANDOFF_SIGNOFF_DEF_$(1)) --order $(HANDOFF_CORNERS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(HANDOFF_PARASITICS_$(1))/$(SIGNOFF_CORNER_$(corner)).spef)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_PARASITICS_$(1))/$(SIGNOFF_CORNER_$(corner)).spef $(HANDOFF)/$(1)_$(corner).spef;)
endef

# The release's routed slice database, read back from its final DEF for a layout stage that writes
# none. A stage's own database is newer than its DEF and is kept, because a database read from DEF
# writes its netlist with the wires declared in another order than the stage's netlist.
$(RELEASE_SLICE)/final/gldpc_slice.odb: $(RELEASE_SLICE)/final/gldpc_slice.def | flow/read_final.tcl $(CELL_LEFS) \
  $(BUILD)/gldpc_core/views/gldpc_core.lef
	LEFS="$(CELL_LEFS) $(BUILD)/gldpc_core/views/gldpc_core.lef" DEF=$< DATABASE=$@.tmp \
	  $(PNR) flow/read_final.tcl > $(@D)/read_final.log 2>&1 || { tail -20 $(@D)/read_final.log; rm -f $@.tmp; exit 1; }
	grep "^read gldpc_slice" $(@D)/read_final.log
	mv $@.tmp $@

$(eval $(call handoff_level,gldpc_core,$(CORE_SDC),VDD_DEC,VSS,,,,signoff/gldpc_core_$(GRADE).toml))

# the copy is taken only while the sign-off's DEF equals the final one
CORE_SIGNOFF_SOURCES = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/gldpc_core_$(GRADE)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
  $(SIGNOFF_OUT)/gldpc_core_$(GRADE)/layout/final.def
$(foreach corner,$(HANDOFF_CORNERS),$(CORE_SIGNOFF_PARASITICS)/$(SIGNOFF_CORNER_$(corner)).spef) $(HANDOFF_SIGNOFF_DEF_gldpc_core) &: \
  $(BUILD)/gldpc_core/final/gldpc_core.def scripts/handoff_files.py
	python3 scripts/handoff_files.py spef --level gldpc_core --final-def $(BUILD)/gldpc_core/final/gldpc_core.def \
	  --signoff-def $(SIGNOFF_OUT)/gldpc_core_$(GRADE)/layout/final.def --order $(HANDOFF_CORNERS) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(SIGNOFF_OUT)/gldpc_core_$(GRADE)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
	mkdir -p $(CORE_SIGNOFF_PARASITICS)
	cp $(CORE_SIGNOFF_SOURCES) $(CORE_SIGNOFF_PARASITICS)

core-signoff-parasitics: $(HANDOFF_SIGNOFF_DEF_gldpc_core)

# an emptied sign-off folder must stop the copy, and leave no copy behind
core-signoff-parasitics-fault: $(BUILD)/gldpc_core/final/gldpc_core.def
	rm -rf $(HANDOFF_FAULTS)/emptied
	mkdir -p $(HANDOFF_FAULTS)/emptied/signoff
	! $(MAKE) --no-print-directory core-signoff-parasitics SIGNOFF_OUT=$(HANDOFF_FAULTS)/emptied/signoff \
	  CORE_SIGNOFF_PARASITICS=$(HANDOFF_FAULTS)/emptied/copy > $(HANDOFF_FAULTS)/emptied/copy.txt 2>&1
	grep -F -m 1 "has not extracted this layout" $(HANDOFF_FAULTS)/emptied/copy.txt
	test ! -e $(HANDOFF_FAULTS)/emptied/copy
	@echo "PASS parasitics copy fault: an emptied sign-off folder stops the copy"

# the partition's views that the slice's sign-off reads, written from that copy
core-signoff-views: $(CORE_WORK_VIEWS)/gldpc_core.lef

$(eval $(call handoff_level,gldpc_slice,$(SLICE_SDC),VDD_AON VDD_DEC,VSS,$(CORE_WORK_VIEWS)/gldpc_core.lef,$(CORE_WORK_VIEWS)/gldpc_core_slow.lib,--rst $(PIN_ORDER_DOC).rst --csv $(PIN_ORDER_DOC).csv,$(RELEASE_SLICE_CONFIG)))

# The flow's GDS already holds the partition and the kit's cells. The kit's SRAM layouts leave
# their edge and corner cells empty.
HANDOFF_GDS_CHECK = $(PYTHON_EXE) scripts/handoff_files.py gds --top gldpc_slice --once gldpc_core \
  $(foreach macro,$(MACROS),--cell $(macro)=8) --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_.*'

$(HANDOFF)/gldpc_slice.gds: $(RELEASE_SLICE)/final/gldpc_slice.gds scripts/handoff_files.py
	mkdir -p $(@D)
	$(HANDOFF_GDS_CHECK) $<
	cp $< $@
	cmp $< $@

$(HANDOFF)/gldpc_slice.upf: constraints/gldpc_slice.upf
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/constraints/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

# the order file is checked against the LEF in the LEF's rule
$(HANDOFF)/pin_order.csv: $(PIN_ORDER_DOC).csv $(HANDOFF)/gldpc_slice.lef
	cp $< $@

$(HANDOFF)/pin_order.rst: $(PIN_ORDER_DOC).rst $(HANDOFF)/gldpc_slice.lef
	cp $< $@

# the order file is written from the final layout only on request, so that the LEF's check finds a stale one
PIN_ORDER_OUT ?= $(PIN_ORDER_DOC).csv
pin-order: $(RELEASE_SLICE)/final/gldpc_slice.gds
	python3 scripts/pin_order.py write --def $(RELEASE_SLICE)/final/gldpc_slice.def --order flow/pins/gldpc_slice.txt \
	  --out $(PIN_ORDER_OUT)

# Each mode's constraints are handed off as one standalone SDC a corner, because the reference pin of
# the port budgets, the port register nearest the mean clock arrival, differs between the corners.
HANDOFF_SDC_MODES_gldpc_slice = func_on func_off shift
HANDOFF_SDC_MODES_gldpc_core = func_on shift
HANDOFF_SDC_RUNS = $(foreach level,gldpc_slice gldpc_core,$(foreach mode,$(HANDOFF_SDC_MODES_$(level)),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_STANDALONE_SDC = $(foreach run,$(HANDOFF_SDC_RUNS),constraints/$(run).sdc)
HANDOFF_SDC_WORK = $(HANDOFF_WORK)/sdc
handoff_sdc_source = $(SIGNOFF_OUT)/$(RELEASE_RUN_$(call handoff_run_word,$(1),1))/timing/$(call handoff_run_word,$(1),2)/$(SIGNOFF_CORNER_$(call handoff_run_word,$(1),3))/effective.sdc

# The partition is timed in the slice's runs through the Liberty views that the slice's sign-off read,
# so that only the constraints differ. These are the hand-off's own views of the partition.
SIGNOFF_CORE_VIEWS = $(CORE_WORK_VIEWS)
HANDOFF_SDC_LIBS_gldpc_slice = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SIGNOFF_CORNER_$(1)).lib $(SIGNOFF_CORE_VIEWS)/gldpc_core_$(1).lib
HANDOFF_SDC_LIBS_gldpc_core = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SIGNOFF_CORNER_$(1)).lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(HANDOFF_SRAM_CORNER_$(1)).lib)

# LEVEL, MODE, CORNER
define handoff_sdc_run
$(HANDOFF)/constraints/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc $(addprefix constraints/,$(HANDOFF_SOURCED)) \
  scripts/handoff_sdc.py $(call handoff_sdc_source,$(1).$(2).$(3))
	python3 scripts/handoff_sdc.py write --sdc constraints/$(1).$(2).sdc --corner $(3) \
	  --effective $(call handoff_sdc_source,$(1).$(2).$(3)) --out $$@

.PHONY: handoff-sdc-$(1).$(2).$(3)
handoff-sdc-$(1).$(2).$(3): $(HANDOFF)/constraints/$(1).$(2).$(3).sdc $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_$(3).spef \
  $(if $(filter gldpc_slice,$(1)),$(SIGNOFF_CORE_VIEWS)/gldpc_core_$(3).lib) flow/handoff_sdc_check.tcl
	mkdir -p $(HANDOFF_SDC_WORK)/$(1).$(2).$(3)
	OUT=$(HANDOFF_SDC_WORK)/$(1).$(2).$(3) TOP=$(1) NETLIST=$(HANDOFF)/$(1).v SPEF=$(HANDOFF)/$(1)_$(3).spef \
	  SDC=$(HANDOFF)/constraints/$(1).$(2).$(3).sdc LIBERTY="$(call HANDOFF_SDC_LIBS_$(1),$(3))" \
	  $(HANDOFF_TIMER) flow/handoff_sdc_check.tcl > $(HANDOFF_SDC_WORK)/$(1).$(2).$(3)/session.log 2>&1; \
	  tail -1 $(HANDOFF_SDC_WORK)/$(1).$(2).$(3)/session.log
endef
handoff_run_word = $(word $(2),$(subst ., ,$(1)))
$(foreach run,$(HANDOFF_SDC_RUNS),$(eval $(call handoff_sdc_run,$(call handoff_run_word,$(run),1),$(call handoff_run_word,$(run),2),$(call handoff_run_word,$(run),3))))

handoff_comma := ,
handoff_sdc_compare = python3 scripts/handoff_sdc.py compare --signoff $(SIGNOFF_OUT) \
  $(foreach level,gldpc_slice gldpc_core,--folder $(level)=$(RELEASE_RUN_$(level))) \
  $(foreach run,$(1),--run $(subst .,$(handoff_comma),$(run)),$(SIGNOFF_CORNER_$(call handoff_run_word,$(run),3)),$(2)/$(run),$(call handoff_sdc_source,$(run)))

# a session that fails leaves its reason in its log, where the comparison reads it
check-handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_SDC_RUNS))
	$(call handoff_sdc_compare,$(HANDOFF_SDC_RUNS),$(HANDOFF_SDC_WORK)) --out $(HANDOFF_SDC_WORK)/summary.txt

# a hand-off SDC that still sources the sign-off's helper, from a place where the chip has none
HANDOFF_SDC_FAULT = $(HANDOFF_SDC_WORK)/fault
check-handoff-sdc-fault: $(HANDOFF)/constraints/gldpc_slice.func_on.slow.sdc $(HANDOFF)/gldpc_slice.v $(HANDOFF)/gldpc_slice_slow.spef \
  $(SIGNOFF_CORE_VIEWS)/gldpc_core_slow.lib
	rm -rf $(HANDOFF_SDC_FAULT)
	mkdir -p $(HANDOFF_SDC_FAULT)/gldpc_slice.func_on.slow
	{ echo "source $(abspath $(HANDOFF_SDC_FAULT))/absent/sdc.tcl"; cat $<; } > $(HANDOFF_SDC_FAULT)/planted.sdc
	! OUT=$(HANDOFF_SDC_FAULT)/gldpc_slice.func_on.slow TOP=gldpc_slice NETLIST=$(HANDOFF)/gldpc_slice.v \
	  SPEF=$(HANDOFF)/gldpc_slice_slow.spef SDC=$(HANDOFF_SDC_FAULT)/planted.sdc LIBERTY="$(call HANDOFF_SDC_LIBS_gldpc_slice,slow)" \
	  $(HANDOFF_TIMER) flow/handoff_sdc_check.tcl > $(HANDOFF_SDC_FAULT)/gldpc_slice.func_on.slow/session.log 2>&1
	! $(call handoff_sdc_compare,gldpc_slice.func_on.slow,$(HANDOFF_SDC_FAULT)) > $(HANDOFF_SDC_FAULT)/compare.txt
	cat $(HANDOFF_SDC_FAULT)/compare.txt
	grep -F -m 1 "absent/sdc.tcl" $(HANDOFF_SDC_FAULT)/compare.txt
	@echo "PASS handoff SDC fault: an SDC that sources a missing file fails the check"

# The slice's Liberty views against both levels' netlists and parasitics timed flat, in func_on at the
# slow and fast corners. Both sessions read the same constraints, with each port budget counted from
# the clock pin, and a view more than VIEWS_FLAT_LIMIT_PS more optimistic than flat at a port fails.
# A first pair of sessions keeps the SDC's driving cell on the clock pins. Its flat session gives the
# slew at each clock pin, which the held pair takes instead, because the driver's delay into the
# view's lumped pin capacitance is not its delay into the pin's wire.
VIEWS_FLAT_CORNERS = slow fast
VIEWS_FLAT_LIMIT_PS ?= 10
VIEWS_FLAT_WORK = $(HANDOFF_WORK)/views_flat
VIEWS_FLAT_FLAT_LIBS = $(call HANDOFF_SDC_LIBS_gldpc_core,$(1))

# SIDE, CORNER, VIEW_LIBRARY, OUT, SDC
define views_flat_session
	mkdir -p $(4)
	SIDE=$(1) OUT=$(4) SDC=$(5) \
	  $(if $(filter view,$(1)),TOP=gldpc_slice_view_top NETLISTS=$(VIEWS_FLAT_WORK)/wrapper.v \
	    LIBERTY="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SIGNOFF_CORNER_$(2)).lib $(3)",\
	  TOP=gldpc_slice NETLISTS="$(HANDOFF)/gldpc_core.v $(HANDOFF)/gldpc_slice.v" LIBERTY="$(call VIEWS_FLAT_FLAT_LIBS,$(2))" \
	    SLICE_SPEF=$(HANDOFF)/gldpc_slice_$(2).spef CORE_SPEF=$(HANDOFF)/gldpc_core_$(2).spef) \
	  $(HANDOFF_TIMER) flow/views_flat.tcl > $(4)/session.log 2>&1; tail -1 $(4)/session.log
endef

$(VIEWS_FLAT_WORK)/wrapper.v: $(HANDOFF)/gldpc_slice.v scripts/views_flat.py
	mkdir -p $(@D)
	python3 scripts/views_flat.py wrapper --netlist $< --top gldpc_slice --out $@

$(VIEWS_FLAT_WORK)/boundary_driven_%.sdc: $(HANDOFF)/constraints/gldpc_slice.func_on.%.sdc scripts/views_flat.py
	mkdir -p $(@D)
	python3 scripts/views_flat.py constraints --sdc $< --out $@ \
	  --facts $(SIGNOFF_OUT)/$(RELEASE_SLICE_RUN)/timing/func_on/$(SIGNOFF_CORNER_$*)/sta.tsv

# a session that fails writes no slews, and the constraints then fail for the missing file
$(VIEWS_FLAT_WORK)/flat_driven_%/clock_slews.tsv: $(VIEWS_FLAT_WORK)/boundary_driven_%.sdc $(HANDOFF)/gldpc_core.v \
  $(HANDOFF)/gldpc_slice.v $(HANDOFF)/gldpc_slice_%.spef $(HANDOFF)/gldpc_core_%.spef flow/views_flat.tcl
	rm -f $@
	$(call views_flat_session,flat,$*,,$(@D),$<)

$(VIEWS_FLAT_WORK)/boundary_%.sdc: $(HANDOFF)/constraints/gldpc_slice.func_on.%.sdc $(VIEWS_FLAT_WORK)/flat_driven_%/clock_slews.tsv \
  scripts/views_flat.py
	mkdir -p $(@D)
	python3 scripts/views_flat.py constraints --sdc $< --out $@ --clock-slews $(VIEWS_FLAT_WORK)/flat_driven_$*/clock_slews.tsv \
	  --facts $(SIGNOFF_OUT)/$(RELEASE_SLICE_RUN)/timing/func_on/$(SIGNOFF_CORNER_$*)/sta.tsv

VIEWS_FLAT_INPUTS = $(VIEWS_FLAT_WORK)/wrapper.v $(foreach corner,$(VIEWS_FLAT_CORNERS),$(VIEWS_FLAT_WORK)/boundary_$(corner).sdc \
  $(VIEWS_FLAT_WORK)/boundary_driven_$(corner).sdc $(VIEWS_FLAT_WORK)/flat_driven_$(corner)/clock_slews.tsv \
  $(HANDOFF)/gldpc_slice_$(corner).lib $(HANDOFF)/gldpc_slice_$(corner).spef $(HANDOFF)/gldpc_core_$(corner).spef) \
  $(HANDOFF)/gldpc_core.v flow/views_flat.tcl

# a session that fails leaves its reason in its log, where the comparison reads it
check-views-flat: $(VIEWS_FLAT_INPUTS)
	$(foreach corner,$(VIEWS_FLAT_CORNERS),\
	  $(call views_flat_session,view,$(corner),$(HANDOFF)/gldpc_slice_$(corner).lib,$(VIEWS_FLAT_WORK)/view_driven_$(corner),$(VIEWS_FLAT_WORK)/boundary_driven_$(corner).sdc)$(handoff_newline)\
	  $(call views_flat_session,view,$(corner),$(HANDOFF)/gldpc_slice_$(corner).lib,$(VIEWS_FLAT_WORK)/view_$(corner),$(VIEWS_FLAT_WORK)/boundary_$(corner).sdc)$(handoff_newline)\
	  $(call views_flat_session,flat,$(corner),,$(VIEWS_FLAT_WORK)/flat_$(corner),$(VIEWS_FLAT_WORK)/boundary_$(corner).sdc)$(handoff_newline))
	python3 scripts/views_flat.py compare --limit-ps $(VIEWS_FLAT_LIMIT_PS) --out $(VIEWS_FLAT_WORK)/summary.txt \
	  $(foreach corner,$(VIEWS_FLAT_CORNERS),--corner $(corner),$(VIEWS_FLAT_WORK)/view_$(corner),$(VIEWS_FLAT_WORK)/flat_$(corner) \
	    --driven $(corner),$(VIEWS_FLAT_WORK)/view_driven_$(corner),$(VIEWS_FLAT_WORK)/flat_driven_$(corner) \
	    --notes $(VIEWS_FLAT_WORK)/boundary_$(corner).sdc)

# The same comparison with the clock pins driven by the SDC's cell, held to the limit. A view's clock
# pin is one lumped capacitance, so each clock port drives one buffer at its pin.
.PHONY: check-views-flat-driven
check-views-flat-driven: check-views-flat
	python3 scripts/views_flat.py compare --limit-ps $(VIEWS_FLAT_LIMIT_PS) --out $(VIEWS_FLAT_WORK)/summary_driven.txt \
	  $(foreach corner,$(VIEWS_FLAT_CORNERS),--corner $(corner),$(VIEWS_FLAT_WORK)/view_driven_$(corner),$(VIEWS_FLAT_WORK)/flat_driven_$(corner))

# the fast view read in place of the slow one must fail at the slow corner
check-views-flat-fault: $(VIEWS_FLAT_INPUTS)
	$(call views_flat_session,view,slow,$(HANDOFF)/gldpc_slice_fast.lib,$(VIEWS_FLAT_WORK)/fault/view_slow,$(VIEWS_FLAT_WORK)/boundary_slow.sdc)
	$(call views_flat_session,flat,slow,,$(VIEWS_FLAT_WORK)/fault/flat_slow,$(VIEWS_FLAT_WORK)/boundary_slow.sdc)
	! python3 scripts/views_flat.py compare --limit-ps $(VIEWS_FLAT_LIMIT_PS) \
	  --corner slow,$(VIEWS_FLAT_WORK)/fault/view_slow,$(VIEWS_FLAT_WORK)/fault/flat_slow > $(VIEWS_FLAT_WORK)/fault/compare.txt
	grep -F -m 1 "more optimistic than flat" $(VIEWS_FLAT_WORK)/fault/compare.txt
	@echo "PASS views against flat fault: the fast view read at the slow corner fails"

define HANDOFF_ENTRIES
gldpc_slice.gds | a copy, checked by scripts/handoff_files.py gds | $(RELEASE_SLICE)/final/gldpc_slice.gds
gldpc_slice.lef | flow/handoff_views.tcl (VIEW=abstract), scripts/handoff_lef.py, scripts/pin_order.py | $(RELEASE_SLICE_ODB)
gldpc_core.lef | flow/handoff_views.tcl (VIEW=abstract), scripts/handoff_lef.py, scripts/pin_order.py | $(BUILD)/gldpc_core/5_route.odb
$(foreach level,gldpc_slice gldpc_core,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib | flow/handoff_views.tcl (VIEW=liberty CORNERS=$(corner)), scripts/handoff_liberty.py | $(RELEASE_ODB_$(level))$(handoff_newline)))
$(foreach level,gldpc_slice gldpc_core,$(level).v | flow/handoff_netlist.tcl (write_verilog) | $(RELEASE_ODB_$(level))$(handoff_newline)$(level).pg.v | flow/handoff_netlist.tcl (write_verilog -include_pwr_gnd) | $(RELEASE_ODB_$(level))$(handoff_newline))
$(foreach level,gldpc_slice gldpc_core,$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef | a copy, checked by scripts/handoff_files.py spef | $(HANDOFF_PARASITICS_$(level))/$(SIGNOFF_CORNER_$(corner)).spef$(handoff_newline)))
gldpc_slice.upf | a copy, held to the final database by make check-upf | constraints/gldpc_slice.upf
$(foreach run,$(HANDOFF_SDC_RUNS),constraints/$(run).sdc | scripts/handoff_sdc.py write, checked by make check-handoff-sdc | $(call handoff_sdc_source,$(run))$(handoff_newline))
pin_order.csv | make pin-order (scripts/pin_order.py write), checked against gldpc_slice.lef | $(RELEASE_SLICE)/final/gldpc_slice.def
pin_order.rst | a copy, checked against gldpc_slice.lef | $(PIN_ORDER_DOC).rst
$(foreach level,gldpc_slice gldpc_core,$(level)_spares.csv | scripts/spare_map.py write, checked by scripts/spare_map.py check | $(RELEASE_LAYOUT_$(level))/final/$(level).def$(handoff_newline))
endef

HANDOFF_FILES = $(addprefix $(HANDOFF)/,gldpc_slice.gds gldpc_slice.upf pin_order.csv pin_order.rst \
  $(foreach level,gldpc_slice gldpc_core,$(level).lef $(level).v $(level).pg.v $(level)_spares.csv \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef)) \
  $(HANDOFF_STANDALONE_SDC))

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) scripts/handoff_files.py
	mkdir -p $(HANDOFF_WORK)
	$(file >$(HANDOFF_WORK)/manifest.txt,$(HANDOFF_ENTRIES))
	python3 scripts/handoff_files.py manifest --root $(HANDOFF) --entries $(HANDOFF_WORK)/manifest.txt --out $@

# every view, then the final database held to the UPF and each standalone SDC timed against the sign-off
handoff: $(HANDOFF)/MANIFEST.txt check-upf check-handoff-sdc check-views-flat check-views-flat-driven $(FOOTPRINT_CHECK)

# Each check of the views must fail on a bad input. The inputs are the tool's own abstract, whose
# supply pins miss three taps, a landing pad grown past its metal, two pins swapped, the tool's own
# timing model without VDD_DEC, the partition's GDS in place of the slice's, a netlist without the
# VDD_DEC port, the corners' parasitics swapped and a manifest that lists a missing file.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
SLICE_WORK_VIEWS = $(HANDOFF_WORK)/gldpc_slice/views
SIGNOFF_SLICE_SPEF = $(HANDOFF_PARASITICS_gldpc_slice)

check-handoff-faults: $(HANDOFF)/MANIFEST.txt $(BUILD)/gldpc_core/final/gldpc_core.gds check-handoff-sdc-fault check-views-flat-fault \
  core-signoff-parasitics-fault $(FOOTPRINT_CHECK)-fault
	mkdir -p $(HANDOFF_FAULTS)
	! python3 scripts/handoff_lef.py check $(SLICE_WORK_VIEWS)/gldpc_slice.lef --config $(RELEASE_SLICE_CONFIG) \
	  --layer $(HANDOFF_SUPPLY_LAYER) > $(HANDOFF_FAULTS)/lef_taps.txt
	grep -F -m 1 "lies on no shape of pin VSS" $(HANDOFF_FAULTS)/lef_taps.txt
	sed 's/$(HANDOFF_PAD_TOP)/$(HANDOFF_PAD_GROWN)/' $(HANDOFF)/gldpc_slice.lef > $(HANDOFF_FAULTS)/grown.lef
	! python3 scripts/handoff_lef.py check $(HANDOFF_FAULTS)/grown.lef --config $(RELEASE_SLICE_CONFIG) \
	  --layer $(HANDOFF_SUPPLY_LAYER) --shapes $(SLICE_WORK_VIEWS)/gldpc_slice_supply_shapes.tsv > $(HANDOFF_FAULTS)/lef_shapes.txt
	grep -F -m 1 "lies on no metal of VDD_DEC" $(HANDOFF_FAULTS)/lef_shapes.txt
	sed 's/\<llr_valid\>/swapped_pin/g; s/\<llr_last\>/llr_valid/g; s/swapped_pin/llr_last/g' $(HANDOFF)/gldpc_slice.lef \
	  > $(HANDOFF_FAULTS)/swapped.lef
	! python3 scripts/pin_order.py check $(HANDOFF_FAULTS)/swapped.lef --order flow/pins/gldpc_slice.txt --layer $(HANDOFF_PIN_LAYER) \
	  --rst $(PIN_ORDER_DOC).rst --csv $(PIN_ORDER_DOC).csv > $(HANDOFF_FAULTS)/pin_order.txt
	grep -F -m 1 "where the order has" $(HANDOFF_FAULTS)/pin_order.txt
	! python3 scripts/handoff_liberty.py check $(SLICE_WORK_VIEWS)/gldpc_slice_slow.lib --supplies $(SLICE_WORK_VIEWS)/gldpc_slice_ports.tsv \
	  --require VDD_AON --require VDD_DEC --require VSS > $(HANDOFF_FAULTS)/liberty.txt
	grep -F -m 1 "no pg_pin VDD_DEC" $(HANDOFF_FAULTS)/liberty.txt
	! LIBERTY=$(SLICE_WORK_VIEWS)/gldpc_slice_slow.lib LEVEL=gldpc_slice SUPPLY_PINS="VDD_AON VDD_DEC VSS" \
	  $(LIBERTY_READER) flow/handoff_liberty_check.tcl > $(HANDOFF_FAULTS)/liberty_read.txt 2>&1
	grep -F -m 1 "finds no supply pin VDD_DEC" $(HANDOFF_FAULTS)/liberty_read.txt
	! $(HANDOFF_GDS_CHECK) $(BUILD)/gldpc_core/final/gldpc_core.gds > $(HANDOFF_FAULTS)/gds.txt
	grep -F -m 1 "top cells gldpc_core" $(HANDOFF_FAULTS)/gds.txt
	grep -v "inout VDD_DEC;" $(HANDOFF)/gldpc_slice.pg.v > $(HANDOFF_FAULTS)/gldpc_slice.pg.v
	! python3 scripts/handoff_files.py netlist --level gldpc_slice --verilog $(HANDOFF)/gldpc_slice.v \
	  --pg-verilog $(HANDOFF_FAULTS)/gldpc_slice.pg.v --lef $(HANDOFF)/gldpc_slice.lef > $(HANDOFF_FAULTS)/netlist.txt
	grep -F -m 1 "differ in ['VDD_DEC']" $(HANDOFF_FAULTS)/netlist.txt
	! python3 scripts/handoff_files.py spef --level gldpc_slice --final-def $(RELEASE_SLICE)/final/gldpc_slice.def \
	  --signoff-def $(HANDOFF_SIGNOFF_DEF_gldpc_slice) --order $(HANDOFF_CORNERS) \
	  --corner slow=$(SIGNOFF_SLICE_SPEF)/$(SIGNOFF_CORNER_fast).spef --corner typ=$(SIGNOFF_SLICE_SPEF)/$(SIGNOFF_CORNER_typ).spef \
	  --corner fast=$(SIGNOFF_SLICE_SPEF)/$(SIGNOFF_CORNER_slow).spef > $(HANDOFF_FAULTS)/spef.txt
	grep -F -m 1 "is not slow typ fast" $(HANDOFF_FAULTS)/spef.txt
	mkdir -p $(HANDOFF_FAULTS)/manifest
	printf 'absent.lef | a rule | a database\n' > $(HANDOFF_FAULTS)/manifest_entries.txt
	! python3 scripts/handoff_files.py manifest --root $(HANDOFF_FAULTS)/manifest --entries $(HANDOFF_FAULTS)/manifest_entries.txt \
	  --out $(HANDOFF_FAULTS)/manifest/MANIFEST.txt > $(HANDOFF_FAULTS)/manifest.txt
	grep -F -m 1 "absent.lef is listed but missing" $(HANDOFF_FAULTS)/manifest.txt
	@echo "PASS handoff faults: every check of the views fails on its bad input"

# the UPF read into a database, written back as the database holds it, and held to the netlist
UPF_CHECK = python3 scripts/check_upf.py --partition-def $(BUILD)/gldpc_core/final/gldpc_core.def --block u_core \
  --block-domain PD_DEC --clamps u_clamp --clamp-domain PD_AON --antenna-cell sg13g2_antennanp

# DATABASE, UPF, OUT
define upf_facts
	mkdir -p $(3)
	LEVEL=gldpc_slice RESULTS=$(HANDOFF_WORK)/upf DATABASE=$(1) SDC=$(SLICE_SDC) BLOCK_LEFS=$(CORE_WORK_VIEWS)/gldpc_core.lef \
	  BLOCK_LIBS=$(CORE_WORK_VIEWS)/gldpc_core_slow.lib UPF=$(2) UPF_OUT=$(3) \
	  $(PNR) flow/handoff_upf.tcl > $(3)/read.log 2>&1 || { tail -20 $(3)/read.log; exit 1; }
endef

check-upf: $(RELEASE_SLICE_ODB) $(CORE_WORK_VIEWS)/gldpc_core.lef $(CORE_WORK_VIEWS)/gldpc_core_slow.lib
	$(call upf_facts,$(RELEASE_SLICE_ODB),constraints/gldpc_slice.upf,$(HANDOFF_WORK)/upf/final)
	$(UPF_CHECK) --facts $(HANDOFF_WORK)/upf/final/facts.tsv > $(HANDOFF_WORK)/upf/final/check.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/upf/final/check.txt; exit $$status

# Each planted UPF must fail for its own reason: an element that names no pin, the clamps put in the
# decoder domain, a clamp value that the clamp cell cannot hold, and an output left out of every rule.
UPF_FAULTS = element domain value missing
UPF_EDIT_element = s|u_core/dec_data |u_core/dec_dta |
UPF_EXPECT_element = element u_core/dec_dta names no pin of u_core
UPF_EDIT_domain = s|-elements {u_core}|-elements {u_core u_clamp}|
UPF_EXPECT_domain = lies in PD_DEC, not in PD_AON
UPF_EDIT_value = s|-clamp_value 1|-clamp_value 0|
UPF_EXPECT_value = gives [1] when isolated, the rule's clamp value is 0
UPF_EDIT_missing = s|{u_core/llr_ready |{|
UPF_EXPECT_missing = u_core/llr_ready leaves PD_DEC without an isolation rule

define upf_fault
	mkdir -p $(HANDOFF_WORK)/upf/fault_$(1)
	sed '$(UPF_EDIT_$(1))' constraints/gldpc_slice.upf > $(HANDOFF_WORK)/upf/fault_$(1)/planted.upf
	! cmp -s constraints/gldpc_slice.upf $(HANDOFF_WORK)/upf/fault_$(1)/planted.upf
	$(call upf_facts,$(RELEASE_SLICE_ODB),$(HANDOFF_WORK)/upf/fault_$(1)/planted.upf,$(HANDOFF_WORK)/upf/fault_$(1))
	! $(UPF_CHECK) --facts $(HANDOFF_WORK)/upf/fault_$(1)/facts.tsv > $(HANDOFF_WORK)/upf/fault_$(1)/check.txt
	grep -F -m 1 "$(UPF_EXPECT_$(1))" $(HANDOFF_WORK)/upf/fault_$(1)/check.txt
endef

# the good UPF also passes on the floorplan, which has no repair buffers yet, so the check can pass; a
# metal-only change keeps release 1.2's floorplan
check-upf-fault: $(RELEASE_SLICE_ODB) $(BUILD)/gldpc_slice/2_floorplan.odb $(CORE_WORK_VIEWS)/gldpc_core.lef \
  $(CORE_WORK_VIEWS)/gldpc_core_slow.lib
	$(foreach fault,$(UPF_FAULTS),$(call upf_fault,$(fault))$(handoff_newline))
	$(call upf_facts,$(BUILD)/gldpc_slice/2_floorplan.odb,constraints/gldpc_slice.upf,$(HANDOFF_WORK)/upf/floorplan)
	$(UPF_CHECK) --facts $(HANDOFF_WORK)/upf/floorplan/facts.tsv
	@echo "PASS upf fault: each planted UPF fails for its own reason"

# Layer density of the merged slice GDS by the kit's density deck, with each layer's figures over the
# die and in the deck's 800 um windows. A measurement for the chip's fill, not a sign-off item. The
# deck took about 12 minutes on 4 threads.
DENSITY_OUT ?= $(HANDOFF_WORK)/density
DENSITY_THREADS ?= 4
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_LYRDB = $(DENSITY_OUT)/deck/gldpc_slice_gldpc_slice_density.lyrdb

# The deck exits 1 whenever a density rule is broken, as on any block without fill, so a run is
# judged finished by its own closing line and a crash still fails in the report's step.
$(DENSITY_LYRDB): $(HANDOFF)/gldpc_slice.gds
	rm -rf $(DENSITY_OUT)/deck
	mkdir -p $(DENSITY_OUT)
	/usr/bin/time -f "density deck %e s" timeout 90m $(KLAYOUT_PYTHON) $(DENSITY_DECK) --path=$(abspath $<) \
	  --topcell=gldpc_slice --density_only --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(DENSITY_OUT))/deck \
	  > $(DENSITY_OUT)/deck.log 2>&1; tail -1 $(DENSITY_OUT)/deck.log
	test -f $@ || { tail -5 $(DENSITY_OUT)/deck.log; exit 1; }

.PHONY: density-slice
density-slice: $(DENSITY_LYRDB) scripts/density.py
	$(KLAYOUT_PYTHON) scripts/density.py --log $(DENSITY_OUT)/deck.log --lyrdb $(DENSITY_LYRDB) \
	  --gds $(HANDOFF)/gldpc_slice.gds --top gldpc_slice --out $(DENSITY_OUT)/report.txt

# a deck log that stops before the deck's closing line must fail the report
.PHONY: density-slice-fault
density-slice-fault: $(DENSITY_LYRDB) scripts/density.py
	mkdir -p $(DENSITY_OUT)/fault
	sed '/Completed running Density checks/,$$d' $(DENSITY_OUT)/deck.log > $(DENSITY_OUT)/fault/deck.log
	! $(KLAYOUT_PYTHON) scripts/density.py --log $(DENSITY_OUT)/fault/deck.log --lyrdb $(DENSITY_LYRDB) \
	  --out $(DENSITY_OUT)/fault/report.txt > $(DENSITY_OUT)/fault/check.txt
	grep -F -m 1 "the deck did not finish" $(DENSITY_OUT)/fault/check.txt
	@echo "PASS density fault: a deck log cut short fails the report"
