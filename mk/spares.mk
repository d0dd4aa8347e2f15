SPARE_LEVELS = gldpc_core gldpc_slice
SPARE_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SPARE_FAULTS ?= $(BUILD)/spare_faults

# placement creates the spare islands and counts them apart
PLACE_FLOW += flow/spares.tcl flow/cell_count.tcl

.PHONY: spare-maps check-spares check-spares-fault

# the hand-off map of each level from its final layout, and the map of what placement created
spare-maps: $(foreach level,$(SPARE_LEVELS),$(BUILD)/$(level)/spares.csv)

define spare_level
$(BUILD)/$(1)/spares.csv: $(BUILD)/$(1)/final/$(1).def scripts/spare_map.py
	python3 scripts/spare_map.py write --def $$< --out $$@

$(BUILD)/$(1)/spares_placed.csv: $(BUILD)/$(1)/3_place.odb scripts/spare_map.py
	python3 scripts/spare_map.py write --def $(BUILD)/$(1)/3_place.def --out $$@

endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_level,$(level))))

# the hand-off map of the release's layout: a metal-only change writes its own, with the used spares marked
define spare_handoff
$(HANDOFF)/$(1)_spares.csv: $(RELEASE_LAYOUT_$(1))/spares.csv $(RELEASE_LAYOUT_$(1))/final/$(1).def scripts/spare_map.py
	python3 scripts/spare_map.py check --map $$< --def $(RELEASE_LAYOUT_$(1))/final/$(1).def --lef $(SPARE_LEF)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_handoff,$(level))))

# Every spare of the placement still in the final layout, at its place and with its ties
check-spares: $(foreach level,$(SPARE_LEVELS),$(BUILD)/$(level)/spares_placed.csv $(RELEASE_LAYOUT_$(level))/final/$(level).def)
	$(foreach level,$(SPARE_LEVELS),python3 scripts/spare_map.py check --map $(BUILD)/$(level)/spares_placed.csv \
	  --def $(RELEASE_LAYOUT_$(level))/final/$(level).def --lef $(SPARE_LEF) &&) true

# In copies of each final DEF the map's first spare is moved east by one site and its last is taken
# out. The check must fail on each, naming that spare. The floorplan check, given the partition's
# placed map without its first spare flop, must fail on that flop.
check-spares-fault: $(foreach level,$(SPARE_LEVELS),$(RELEASE_LAYOUT_$(level))/spares.csv) $(BUILD)/gldpc_core/spares_placed.csv
	mkdir -p $(SPARE_FAULTS)
	flop=$$(grep -v '^#' $(BUILD)/gldpc_core/spares_placed.csv | awk -F, '$$2 ~ /dfrbpq/ {print $$1; exit}'); \
	  grep -v "^$$flop," $(BUILD)/gldpc_core/spares_placed.csv > $(SPARE_FAULTS)/gldpc_core_short.csv; \
	  ! python3 scripts/check_floorplan.py --stage place --def $(BUILD)/gldpc_core/3_place.def \
	    --settings $(SETTINGS_DIR)/gldpc_core.tcl --spares $(SPARE_FAULTS)/gldpc_core_short.csv > $(SPARE_FAULTS)/floorplan.txt \
	  && grep "^FAIL scan swap: 1 registers without a scan input beside .*, such as $$flop$$" $(SPARE_FAULTS)/floorplan.txt
	for level in $(SPARE_LEVELS); do \
	  case $$level in gldpc_slice) layout=$(RELEASE_SLICE);; *) layout=$(BUILD)/$$level;; esac; \
	  map=$$layout/spares.csv; def=$$layout/final/$$level.def; \
	  first=$$(grep -v '^#' $$map | sed -n 2p | cut -d, -f1); last=$$(tail -1 $$map | cut -d, -f1); \
	  python3 scripts/spare_map.py plant --def $$def --move $$first --out $(SPARE_FAULTS)/$${level}_moved.def || exit 1; \
	  python3 scripts/spare_map.py plant --def $$def --delete $$last --out $(SPARE_FAULTS)/$${level}_missing.def || exit 1; \
	  ! python3 scripts/spare_map.py check --map $$map --def $(SPARE_FAULTS)/$${level}_moved.def --lef $(SPARE_LEF) \
	    > $(SPARE_FAULTS)/$${level}_moved.txt || exit 1; \
	  ! python3 scripts/spare_map.py check --map $$map --def $(SPARE_FAULTS)/$${level}_missing.def --lef $(SPARE_LEF) \
	    > $(SPARE_FAULTS)/$${level}_missing.txt || exit 1; \
	  cat $(SPARE_FAULTS)/$${level}_moved.txt $(SPARE_FAULTS)/$${level}_missing.txt; \
	  grep -q "^FAIL spare map: $$first is at " $(SPARE_FAULTS)/$${level}_moved.txt || exit 1; \
	  grep -q "^FAIL spare map: $$last .* is missing from the DEF" $(SPARE_FAULTS)/$${level}_missing.txt || exit 1; \
	done
	@echo "PASS spare map fault: the check fails on a spare moved by one site and on a spare taken out, at both levels," \
	  "and the floorplan check on a spare flop that the map leaves out"
