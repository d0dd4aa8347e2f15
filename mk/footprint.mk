FOOTPRINT_LEF ?= $(OUT)/handoff/gldpc_slice.lef
FOOTPRINT_REFERENCE = runs/footprint-1.4.txt
FOOTPRINT_TAPS ?= signoff/gldpc_slice_c65.toml
FOOTPRINT_SETTINGS ?= flow/settings/c65/gldpc_slice.tcl
FOOTPRINT_OUT ?= $(OUT)/footprint
FOOTPRINT_RUN = python3 scripts/footprint.py check --reference $(FOOTPRINT_REFERENCE) --taps $(FOOTPRINT_TAPS) \
  --settings $(FOOTPRINT_SETTINGS)
FOOTPRINT_INPUTS = $(FOOTPRINT_LEF) $(FOOTPRINT_REFERENCE) $(FOOTPRINT_TAPS) $(FOOTPRINT_SETTINGS) flow/settings/gldpc_slice.tcl \
  flow/pins/gldpc_slice.txt scripts/footprint.py scripts/drop_in.py

.PHONY: check-footprint check-footprint-fault

# the derivative's hand-off LEF against release 1.4's footprint, moved to the derivative's die and taps
check-footprint: $(FOOTPRINT_INPUTS)
	$(FOOTPRINT_RUN) --lef $(FOOTPRINT_LEF)

# Copies of the LEF with one pin moved by a track, two pins swapped, the shape at the first VDD_DEC tap
# taken away and the die grown by one site. Each copy must fail with exactly the lines that the
# generator expects, and the copy as read must pass.
FOOTPRINT_FAULTS = moved swapped tap grown
FOOTPRINT_SUMMARY = ^FAIL footprint: [0-9]* differences* of 
check-footprint-fault: $(FOOTPRINT_INPUTS) tests/cases/footprint/make_faults.py tests/cases/dropin/make_faults.py
	python3 tests/cases/footprint/make_faults.py --lef $(FOOTPRINT_LEF) --taps $(FOOTPRINT_TAPS) --settings $(FOOTPRINT_SETTINGS) \
	  --out $(FOOTPRINT_OUT) --move dec_valid --swap llr_valid llr_last --tap VDD_DEC 1
	$(FOOTPRINT_RUN) --lef $(FOOTPRINT_OUT)/unchanged.lef
	for case in $(FOOTPRINT_FAULTS); do \
	  ! $(FOOTPRINT_RUN) --lef $(FOOTPRINT_OUT)/$$case.lef > $(FOOTPRINT_OUT)/$$case.txt || exit 1; \
	  cat $(FOOTPRINT_OUT)/$$case.txt; \
	  grep -q "$(FOOTPRINT_SUMMARY)" $(FOOTPRINT_OUT)/$$case.txt || exit 1; \
	  grep "^FAIL footprint: " $(FOOTPRINT_OUT)/$$case.txt | grep -v "$(FOOTPRINT_SUMMARY)" | sort > $(FOOTPRINT_OUT)/$$case.found; \
	  grep "^FAIL footprint: " $(FOOTPRINT_OUT)/$$case.expected | sort | diff - $(FOOTPRINT_OUT)/$$case.found || exit 1; \
	done
	@echo "PASS footprint fault: a pin moved by one track, two pins swapped, a supply shape taken away at a tap" \
	  "and the die grown by one site each fail with their expected lines, and the unchanged copy passes"
