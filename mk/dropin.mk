# set here as well, because this file is read before mk/handoff.mk and names the LEF in a prerequisite
HANDOFF ?= $(OUT)/handoff
DROP_IN_LEF ?= $(HANDOFF)/gldpc_slice.lef
DROP_IN_REFERENCE = runs/footprint-1.3.txt
DROP_IN_TAPS ?= signoff/gldpc_slice_150.toml
DROP_IN_OUT ?= $(OUT)/dropin
DROP_IN_CHECK = python3 scripts/drop_in.py check --reference $(DROP_IN_REFERENCE) --taps $(DROP_IN_TAPS)

.PHONY: check-drop-in check-drop-in-fault

# the slice's hand-off LEF against release 1.3's footprint, at the chip's taps
check-drop-in: $(DROP_IN_LEF) $(DROP_IN_REFERENCE) $(DROP_IN_TAPS) scripts/drop_in.py
	$(DROP_IN_CHECK) --lef $(DROP_IN_LEF)

# Copies of the LEF with one pin moved by a track, two pins swapped, the shape at the first VDD_DEC tap
# taken away and the die grown by one site. Each copy must fail with exactly the lines that the
# generator expects, and the copy as read must pass.
DROP_IN_FAULTS = moved swapped tap grown
check-drop-in-fault: $(DROP_IN_LEF) $(DROP_IN_REFERENCE) $(DROP_IN_TAPS) scripts/drop_in.py tests/cases/dropin/make_faults.py
	python3 tests/cases/dropin/make_faults.py --lef $(DROP_IN_LEF) --taps $(DROP_IN_TAPS) --out $(DROP_IN_OUT) \
	  --move dec_valid --swap llr_valid llr_last --tap VDD_DEC 1
	$(DROP_IN_CHECK) --lef $(DROP_IN_OUT)/unchanged.lef
	for case in $(DROP_IN_FAULTS); do \
	  ! $(DROP_IN_CHECK) --lef $(DROP_IN_OUT)/$$case.lef > $(DROP_IN_OUT)/$$case.txt || exit 1; \
	  cat $(DROP_IN_OUT)/$$case.txt; \
	  grep -q "^FAIL drop-in: [0-9]* differences* of " $(DROP_IN_OUT)/$$case.txt || exit 1; \
	  grep -v "^FAIL drop-in: [0-9]* differences* of " $(DROP_IN_OUT)/$$case.txt | sort > $(DROP_IN_OUT)/$$case.found; \
	  sort $(DROP_IN_OUT)/$$case.expected | diff - $(DROP_IN_OUT)/$$case.found || exit 1; \
	done
	@echo "PASS drop-in fault: a pin moved by one track, two pins swapped, a supply shape taken away at a tap" \
	  "and the die grown by one site each fail with their expected lines, and the unchanged copy passes"
