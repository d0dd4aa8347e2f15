# The hand-off and the project's own checks read the head's layouts. The variables let a check read
# another build of the same levels; they are set in this file because it is read first, and the other
# mk files use them in prerequisites.
RELEASE_SLICE ?= $(BUILD)/gldpc_slice
RELEASE_SLICE_ODB ?= $(RELEASE_SLICE)/5_route.odb
RELEASE_SLICE_RUN ?= gldpc_slice_$(GRADE)
RELEASE_SLICE_CONFIG ?= signoff/gldpc_slice_$(GRADE).toml
RELEASE_FLAT ?= $(BUILD)/gldpc_slice_flat
RELEASE_FLAT_RUN ?= gldpc_slice_flat_$(GRADE)-workload
RELEASE_FLAT_STREAMING_RUN ?= $(RELEASE_FLAT_RUN:-workload=-streaming)
SIGNOFF_OUT ?= build/signoff
CHECKS_OUT ?= $(OUT)/checks

# each level's layout folder, routed database and sign-off run
RELEASE_LAYOUT_gldpc_core = $(BUILD)/gldpc_core
RELEASE_LAYOUT_gldpc_slice = $(RELEASE_SLICE)
RELEASE_ODB_gldpc_core = $(BUILD)/gldpc_core/5_route.odb
RELEASE_ODB_gldpc_slice = $(RELEASE_SLICE_ODB)
RELEASE_RUN_gldpc_core = gldpc_core_$(GRADE)
RELEASE_RUN_gldpc_slice = $(RELEASE_SLICE_RUN)

# both levels unless LEVEL names one, whose NETLIST and PARTITION_NETLIST are each a DEF or Verilog
CHECKS_LEVELS = $(or $(LEVEL),gldpc_core gldpc_slice)
CHECKS_SIM = SIM4_CHECKS="$(SIM4_CHECKS)" SIM4_NETLIST="$(SIM4_NETLIST)" PARTITION_LEF="$(BUILD)/gldpc_core/views/gldpc_core.lef" \
  CHECKS_OUT=$(CHECKS_OUT)

.PHONY: check-scan check-reset4 check-bist-netlist checks-variables

checks-variables:
	@if [ -n "$(NETLIST)$(PARTITION_NETLIST)" ] && [ -z "$(LEVEL)" ]; then \
	  echo "a netlist needs LEVEL=gldpc_core or LEVEL=gldpc_slice"; exit 1; fi

# scan shift through every chain after a reset pulse, then the same check on a re-wired chain; the spare
# flops lie on no chain, and the spare maps of placement (or SPARE_MAP and PARTITION_SPARE_MAP) name them
check-scan: $(addprefix check-scan-,$(CHECKS_LEVELS))

SCAN_SPARE_MAP = $(or $(SPARE_MAP),$(BUILD)/%/spares_placed.csv)
SCAN_PARTITION_SPARE_MAP = $(or $(PARTITION_SPARE_MAP),$(BUILD)/gldpc_core/spares_placed.csv)
SCAN_SPARES = SPARE_MAPS="$*=$(subst %,$*,$(SCAN_SPARE_MAP)) $(if $(filter gldpc_slice,$*),gldpc_core=$(SCAN_PARTITION_SPARE_MAP))"

check-scan-%: checks-variables $(SCAN_SPARE_MAP) $(SCAN_PARTITION_SPARE_MAP)
	$(CHECKS_SIM) $(SCAN_SPARES) tests/scan/run_scan.sh $* $(or $(NETLIST),$(RELEASE_LAYOUT_$*)/3_place.def) \
	  $(or $(PARTITION_NETLIST),$(BUILD)/gldpc_core/3_place.def)
	$(CHECKS_SIM) $(SCAN_SPARES) tests/scan/run_scan_fault.sh $*

# The RTL that the release's slice was synthesised from, read from the synthesis file list unless
# RELEASE_RTL names another copy.
RELEASE_SLICE_FILES = $(RELEASE_SLICE)/files.txt
release_rtl = rtl=$(or $(RELEASE_RTL),$$(sed -n 's|/gldpc_pkg\.sv$$||p' $(RELEASE_SLICE_FILES))) && test -n "$$rtl" \
  || { echo "FAIL: $(RELEASE_SLICE_FILES) names no RTL"; exit 1; }

# known control outputs after the shortest resets, on the RTL, the netlist and the RTL with a reset removed
check-reset4: checks-variables $(if $(RELEASE_RTL),,$(RELEASE_SLICE_FILES))
	@if [ "$(or $(LEVEL),gldpc_slice)" != gldpc_slice ]; then \
	  echo "the reset check runs at gldpc_slice only"; exit 1; fi
	$(release_rtl); $(CHECKS_SIM) tests/reset4/run_reset4.sh rtl $$rtl
	$(CHECKS_SIM) tests/reset4/run_reset4.sh netlist $(or $(NETLIST),$(RELEASE_SLICE)/synth/gldpc_slice.v) \
	  $(or $(PARTITION_NETLIST),$(BUILD)/gldpc_core/synth/gldpc_core.v)
	$(CHECKS_SIM) tests/reset4/run_reset4_fault.sh

# memory BIST with the kit's macros and with one faulty macro of each type
check-bist-netlist: $(addprefix check-bist-netlist-,$(CHECKS_LEVELS))

check-bist-netlist-%: checks-variables
	$(CHECKS_SIM) tests/bist_netlist/run_bist_netlist.sh $* $(or $(NETLIST),$(RELEASE_LAYOUT_$*)/synth/$*.v) \
	  $(or $(PARTITION_NETLIST),$(BUILD)/gldpc_core/synth/gldpc_core.v)

# the clamp simulation on the release's RTL
CLAMP_OUT ?= $(OUT)/clamp
.PHONY: check-clamp
check-clamp: $(if $(RELEASE_RTL),,$(RELEASE_SLICE_FILES))
	$(release_rtl); CLAMP_RTL=$$rtl CLAMP_BUILD=$(abspath $(CLAMP_OUT)) SIM="$(SIM)" tests/clamp/run_clamp.sh

# every shape of the release's final slice GDS, the cells' included, inside the die
.PHONY: check-final-release
check-final-release: $(RELEASE_SLICE)/final/gldpc_slice.gds
	python3 scripts/check_floorplan.py --stage final --def $(RELEASE_SLICE)/final/gldpc_slice.def --gds $< \
	  --settings $(SETTINGS_DIR)/gldpc_slice.tcl

# static drop of the strip's own supplies, with the partition's power from its own sign-off run returning
# on VSS where the strip's ground straps end on the partition
IR_POWERS ?= $(SIGNOFF_OUT)/$(RELEASE_SLICE_RUN)/power/instances.tsv
IR_PARTITION_REPORT ?= $(SIGNOFF_OUT)/gldpc_core_$(GRADE)/report.json
IR_STRIP_OUT ?= $(RELEASE_SLICE)/ir_strip
GRID_ANALYSIS ?= openroad -no_splash -exit -threads $(THREADS)
IR_STRIP_RUN = LEVEL=gldpc_slice DEF=$(RELEASE_SLICE)/final/gldpc_slice.def \
  MACRO_LEFS="$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(CORE_VIEWS)/gldpc_core.lef"
IR_JUDGE = python3 scripts/ir_strip.py judge --limits signoff/gldpc_slice.limits.toml

.PHONY: check-ir-strip check-ir-strip-fault

define ir_strip
	mkdir -p $(1)
	python3 scripts/ir_strip.py prepare --config $(RELEASE_SLICE_CONFIG) --powers $(IR_POWERS) --exclude u_core \
	  --partition-report $(IR_PARTITION_REPORT) --net VSS --net VDD_AON $(2) --out $(1)/inputs.tcl
	$(IR_STRIP_RUN) RESULTS=$(1) IR_INPUTS=$(1)/inputs.tcl $(GRID_ANALYSIS) flow/ir_strip.tcl > $(1)/ir.log 2>&1 \
	  || { tail -20 $(1)/ir.log; exit 1; }
endef

check-ir-strip:
	$(call ir_strip,$(IR_STRIP_OUT),)
	$(IR_JUDGE) --log $(IR_STRIP_OUT)/ir.log --net VSS --net VDD_AON --returned VSS

# Two of the four always-on taps left out, a log without results, a partition report without its power and
# a log without the partition's current: the check must fail on each.
IR_FAULT ?= $(RELEASE_SLICE)/ir_strip_fault
check-ir-strip-fault:
	$(call ir_strip,$(IR_FAULT),--drop-source VDD_AON:1 --drop-source VDD_AON:2)
	! $(IR_JUDGE) --log $(IR_FAULT)/ir.log --net VSS --net VDD_AON --returned VSS > $(IR_FAULT)/taps.txt
	cat $(IR_FAULT)/taps.txt
	grep -q "^FAIL ir strip: VDD_AON" $(IR_FAULT)/taps.txt
	printf 'no results\n' > $(IR_FAULT)/empty.log
	! $(IR_JUDGE) --log $(IR_FAULT)/empty.log --net VSS
	printf '{"figures": {"setup_slack_ns": 0.1}}\n' > $(IR_FAULT)/no_power.json
	! python3 scripts/ir_strip.py prepare --config $(RELEASE_SLICE_CONFIG) --powers $(IR_POWERS) --exclude u_core \
	  --partition-report $(IR_FAULT)/no_power.json --net VSS --out $(IR_FAULT)/no_power.tcl > $(IR_FAULT)/no_power.txt 2>&1
	cat $(IR_FAULT)/no_power.txt
	grep -q "no figures.power_mw" $(IR_FAULT)/no_power.txt
	grep -v '^returned ' $(IR_FAULT)/ir.log > $(IR_FAULT)/no_return.log
	! $(IR_JUDGE) --log $(IR_FAULT)/no_return.log --net VSS --returned VSS > $(IR_FAULT)/no_return.txt
	cat $(IR_FAULT)/no_return.txt
	grep -q "^FAIL ir strip: VSS: the partition's return current" $(IR_FAULT)/no_return.txt
	@echo "PASS ir strip fault: the check fails with two always-on taps left out, on a log without results," \
	  "on a partition report without power_mw and on a log without the partition's current"

# the kit's main DRC deck on the slice's GDS, hierarchical, and on a clip with one rule broken
DRC_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
# the deck writes its report relative to the GDS unless the paths are absolute
DRC_FOLDER ?= $(RELEASE_SLICE)/drc
DRC_OUT = $(abspath $(DRC_FOLDER))
# every table of the deck but the filler ones: the layout holds no filler shapes, which the check
# asserts from the deck's log, and on this die the Activ filler table alone outgrew 33 GB
DRC_TABLES = psd cont contbar nwell pwellblock nbulay activ thickgateox gatpoly npnsubstratetie schottkydiode latchup \
  metal1 metaln via1 vian topvia1 topmetal1 topvia2 topmetal2 passiv sealring mim copperpillar pad solderbump \
  metalslits lbe forbidden offgrid angle pin
DRC_RUN = klayout -b -r $(DRC_DECK) -rd run_mode=deep -rd threads=$(THREADS) -rd no_feol=true -rd no_beol=true \
  -rd tables="$(DRC_TABLES)"

.PHONY: check-drc-slice check-drc-slice-report check-drc-fault

check-drc-slice:
	mkdir -p $(DRC_OUT)
	$(DRC_RUN) -rd input=$(abspath $(RELEASE_SLICE)/final/gldpc_slice.gds) -rd topcell=gldpc_slice \
	  -rd report=$(DRC_OUT)/slice.lyrdb > $(DRC_OUT)/slice.log 2>&1 || { tail -20 $(DRC_OUT)/slice.log; exit 1; }
	python3 scripts/drc_markers.py $(DRC_OUT)/slice.lyrdb --log $(DRC_OUT)/slice.log --no-filler --kit-cells 'RM_IHPSG13_.*'

# the judge alone, on the report of an earlier check-drc-slice
check-drc-slice-report:
	python3 scripts/drc_markers.py $(DRC_OUT)/slice.lyrdb --log $(DRC_OUT)/slice.log --no-filler --kit-cells 'RM_IHPSG13_.*'

check-drc-fault:
	mkdir -p $(DRC_OUT)
	$(PYTHON_EXE) scripts/drc_fault.py --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --cell sg13g2_inv_1 --out $(DRC_OUT)/fault.gds
	$(DRC_RUN) -rd input=$(DRC_OUT)/fault.gds -rd topcell=fault -rd report=$(DRC_OUT)/fault.lyrdb > $(DRC_OUT)/fault.log 2>&1
	! python3 scripts/drc_markers.py $(DRC_OUT)/fault.lyrdb --log $(DRC_OUT)/fault.log > $(DRC_OUT)/fault.txt
	cat $(DRC_OUT)/fault.txt
	grep -q "^marker M1" $(DRC_OUT)/fault.txt
	sed 's/activ_filler has 0 polygons/activ_filler has 12 polygons/' $(DRC_OUT)/fault.log > $(DRC_OUT)/filled.log
	! python3 scripts/drc_markers.py $(DRC_OUT)/fault.lyrdb --log $(DRC_OUT)/filled.log --no-filler
	@echo "PASS drc fault: the check fails on a cell with a Metal1 sliver and on a log that shows filler shapes"

# LVS of the strip at device level against the slice's final netlist, with the partition as a black box
# of its pin shapes and its Metal5 and TopMetal1 grid
LVS_FOLDER ?= $(OUT)/lvs_slice
LVS_OUT = $(abspath $(LVS_FOLDER))
LVS_SLICE = $(abspath $(RELEASE_SLICE)/final/gldpc_slice)
LVS_ABSTRACT = $(abspath $(CORE_VIEWS)/gldpc_core.lef)
LVS_CDL ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
LVS_TIMEOUT ?= 600
LVS_LAYOUT = $(KLAYOUT_PYTHON) scripts/lvs_slice.py layout --gds $(LVS_SLICE).gds --lef $(LVS_ABSTRACT) \
  --def $(LVS_SLICE).def
LVS_JUDGE = python3 scripts/lvs_slice.py judge --cdl $(LVS_CDL) --lef $(LVS_ABSTRACT)
LVS_RUN = LVS_RULE_DECKS=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/lvs/rule_decks \
  /usr/bin/time -v -o $(1)/time.txt timeout $(4) klayout -b -r scripts/lvs_slice.lvs \
  -rd input=$(2) -rd schematic=$(3) -rd topcell=gldpc_slice -rd partition=gldpc_core -rd threads=$(THREADS) \
  -rd report=$(1)/slice.lvsdb -rd target_netlist=$(1)/extracted.cir -rd summary=$(1)/summary.txt \
  -rd unmatched=$(1)/unmatched.txt > $(1)/lvs.log 2>&1
LVS_CLEAN = $(LVS_OUT)/slice
LVS_FAULT = $(LVS_OUT)/fault

.PHONY: check-lvs-slice check-lvs-slice-fault

check-lvs-slice:
	mkdir -p $(LVS_CLEAN)
	rm -f $(LVS_CLEAN)/summary.txt $(LVS_CLEAN)/unmatched.txt $(LVS_CLEAN)/lvs.log
	python3 scripts/lvs_slice.py schematic --verilog $(LVS_SLICE).v --def $(LVS_SLICE).def \
	  --upf constraints/gldpc_slice.upf --cdl $(LVS_CDL) --lef $(LVS_ABSTRACT) --out $(LVS_CLEAN)/schematic.cir
	/usr/bin/time -f "layout %e s, %M kB" $(LVS_LAYOUT) --out $(LVS_CLEAN)/layout.gds
	$(call LVS_RUN,$(LVS_CLEAN),$(LVS_CLEAN)/layout.gds,$(LVS_CLEAN)/schematic.cir,$(LVS_TIMEOUT)) \
	  || { tail -20 $(LVS_CLEAN)/lvs.log; exit 1; }
	grep -E "Elapsed|Maximum resident" $(LVS_CLEAN)/time.txt
	$(LVS_JUDGE) --log $(LVS_CLEAN)/lvs.log --summary $(LVS_CLEAN)/summary.txt --schematic $(LVS_CLEAN)/schematic.cir \
	  > $(LVS_CLEAN)/judge.txt; status=$$?; cat $(LVS_CLEAN)/judge.txt; exit $$status

# A Metal3 bridge between two strip nets and a Via2 cut taken out must each fail on the nets that they
# touch. A schematic that cannot be read, a run past its time-out and a summary without devices must
# fail too.
check-lvs-slice-fault: check-lvs-slice
	mkdir -p $(LVS_FAULT)/short $(LVS_FAULT)/open $(LVS_FAULT)/unread $(LVS_FAULT)/timeout
	for fault in short open; do \
	  rm -f $(LVS_FAULT)/$$fault/summary.txt $(LVS_FAULT)/$$fault/unmatched.txt; \
	  $(LVS_LAYOUT) --plant $$fault --planted $(LVS_FAULT)/$$fault/planted.txt --out $(LVS_FAULT)/$$fault/layout.gds \
	    || exit 1; \
	done
	$(call LVS_RUN,$(LVS_FAULT)/short,$(LVS_FAULT)/short/layout.gds,$(LVS_CLEAN)/schematic.cir,$(LVS_TIMEOUT))
	! $(LVS_JUDGE) --log $(LVS_FAULT)/short/lvs.log --summary $(LVS_FAULT)/short/summary.txt \
	  --schematic $(LVS_CLEAN)/schematic.cir > $(LVS_FAULT)/short/judge.txt
	grep -F "FAIL lvs: the netlists do not match" $(LVS_FAULT)/short/judge.txt
	grep -i -w -F -f $(LVS_FAULT)/short/planted.txt $(LVS_FAULT)/short/unmatched.txt
	$(call LVS_RUN,$(LVS_FAULT)/open,$(LVS_FAULT)/open/layout.gds,$(LVS_CLEAN)/schematic.cir,$(LVS_TIMEOUT))
	! $(LVS_JUDGE) --log $(LVS_FAULT)/open/lvs.log --summary $(LVS_FAULT)/open/summary.txt \
	  --schematic $(LVS_CLEAN)/schematic.cir > $(LVS_FAULT)/open/judge.txt
	grep -F "FAIL lvs: the netlists do not match" $(LVS_FAULT)/open/judge.txt
	grep -i -w -F -f $(LVS_FAULT)/open/planted.txt $(LVS_FAULT)/open/unmatched.txt
	rm -f $(LVS_FAULT)/unread/summary.txt
	! $(call LVS_RUN,$(LVS_FAULT)/unread,$(LVS_CLEAN)/layout.gds,$(LVS_FAULT)/unread/missing.cir,$(LVS_TIMEOUT))
	! $(LVS_JUDGE) --log $(LVS_FAULT)/unread/lvs.log --summary $(LVS_FAULT)/unread/summary.txt \
	  --schematic $(LVS_CLEAN)/schematic.cir > $(LVS_FAULT)/unread/judge.txt
	grep -F "FAIL lvs: no summary" $(LVS_FAULT)/unread/judge.txt
	rm -f $(LVS_FAULT)/timeout/summary.txt
	! $(call LVS_RUN,$(LVS_FAULT)/timeout,$(LVS_CLEAN)/layout.gds,$(LVS_CLEAN)/schematic.cir,10)
	grep -F "status 124" $(LVS_FAULT)/timeout/time.txt
	! $(LVS_JUDGE) --log $(LVS_FAULT)/timeout/lvs.log --summary $(LVS_FAULT)/timeout/summary.txt \
	  --schematic $(LVS_CLEAN)/schematic.cir > $(LVS_FAULT)/timeout/judge.txt
	grep -F "FAIL lvs: no summary" $(LVS_FAULT)/timeout/judge.txt
	sed 's/^layout_devices .*/layout_devices 0/' $(LVS_CLEAN)/summary.txt > $(LVS_FAULT)/no_devices.txt
	! $(LVS_JUDGE) --log $(LVS_CLEAN)/lvs.log --summary $(LVS_FAULT)/no_devices.txt \
	  --schematic $(LVS_CLEAN)/schematic.cir > $(LVS_FAULT)/no_devices_judge.txt
	grep -F "FAIL lvs: 0 devices extracted" $(LVS_FAULT)/no_devices_judge.txt
	grep -H "^FAIL" $(LVS_FAULT)/*/judge.txt $(LVS_FAULT)/no_devices_judge.txt > $(LVS_FAULT)/report.txt
	cat $(LVS_FAULT)/report.txt
	@echo "PASS lvs fault: the check fails on a short, an open, an unread schematic, a time-out and no devices"

# The output FIFO's data without reset and the stuck syndrome bit change nothing that the slice reads:
# both are proved by induction, and the proofs must fail on mutants that the slice does see.
.PHONY: check-mutant-proofs
check-mutant-proofs:
	OUT=$(BUILD)/mutant_proofs tb/prove_mutants.sh
	OUT=$(BUILD)/mutant_proofs_fault tb/prove_mutants.sh --fault

# no strip register but a delay line's first stage loads from a clamped partition output; the fault
# cases give the credit counter back the clamped handshake, and the room check the clamped llr_ready
CLAMP_READERS_OUT ?= $(OUT)/clamp_readers
CLAMP_READERS_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: check-clamp-readers check-clamp-readers-fault
check-clamp-readers:
	python3 scripts/check_clamp_readers.py --rtl rtl --liberty $(CLAMP_READERS_LIBERTY) --out $(CLAMP_READERS_OUT)/rtl

check-clamp-readers-fault:
	rm -rf $(CLAMP_READERS_OUT)/fault_credit $(CLAMP_READERS_OUT)/fault_room
	mkdir -p $(CLAMP_READERS_OUT)/fault_credit $(CLAMP_READERS_OUT)/fault_room
	cp rtl/*.sv $(CLAMP_READERS_OUT)/fault_credit
	cp rtl/*.sv $(CLAMP_READERS_OUT)/fault_room
	sed -i 's/+ 4.(core_dec_ready);$$/+ 4'"'"'(capture);/' $(CLAMP_READERS_OUT)/fault_credit/gldpc_port_out.sv
	! cmp -s rtl/gldpc_port_out.sv $(CLAMP_READERS_OUT)/fault_credit/gldpc_port_out.sv
	sed -i 's/^  assign room = (count_next - 3.(drop_beat))/&- 3'"'"'(offer \& core_llr_ready)/' $(CLAMP_READERS_OUT)/fault_room/gldpc_port_in.sv
	! cmp -s rtl/gldpc_port_in.sv $(CLAMP_READERS_OUT)/fault_room/gldpc_port_in.sv
	! python3 scripts/check_clamp_readers.py --rtl $(CLAMP_READERS_OUT)/fault_credit --liberty $(CLAMP_READERS_LIBERTY) \
	  --out $(CLAMP_READERS_OUT)/fault_credit/check > $(CLAMP_READERS_OUT)/fault_credit.txt
	grep -q "^FAIL to_core_dec_ready: clamp" $(CLAMP_READERS_OUT)/fault_credit.txt
	! python3 scripts/check_clamp_readers.py --rtl $(CLAMP_READERS_OUT)/fault_room --liberty $(CLAMP_READERS_LIBERTY) \
	  --out $(CLAMP_READERS_OUT)/fault_room/check > $(CLAMP_READERS_OUT)/fault_room.txt
	grep -q "^FAIL llr_ready: clamp" $(CLAMP_READERS_OUT)/fault_room.txt
	cat $(CLAMP_READERS_OUT)/fault_credit.txt $(CLAMP_READERS_OUT)/fault_room.txt
