# the layout at the 48% outline, built at the head, byte-equal to that of release-11
SAME_LAYOUT_REFERENCE ?= runs/release-11.sha1
SAME_LAYOUT_BUILD ?= build/flow
SAME_LAYOUT_FAULTS ?= build/same_layout_faults

.PHONY: check-release-layout check-release-layout-fault

check-release-layout:
	python3 scripts/same_layout.py --reference $(SAME_LAYOUT_REFERENCE) --build $(SAME_LAYOUT_BUILD)

# copies of the reference's files, one of them with a changed byte and one missing, must fail
check-release-layout-fault:
	rm -rf $(SAME_LAYOUT_FAULTS) && mkdir -p $(SAME_LAYOUT_FAULTS)/changed/gldpc_core/final $(SAME_LAYOUT_FAULTS)/changed/gldpc_slice/final
	for name in $$(awk '!/^#/ {print $$2}' $(SAME_LAYOUT_REFERENCE)); do cp $(SAME_LAYOUT_BUILD)/$$name $(SAME_LAYOUT_FAULTS)/changed/$$name; done
	python3 scripts/same_layout.py --reference $(SAME_LAYOUT_REFERENCE) --build $(SAME_LAYOUT_FAULTS)/changed
	printf ' ' >> $(SAME_LAYOUT_FAULTS)/changed/gldpc_slice/final/gldpc_slice.def
	rm $(SAME_LAYOUT_FAULTS)/changed/gldpc_core/final/gldpc_core.gds
	! python3 scripts/same_layout.py --reference $(SAME_LAYOUT_REFERENCE) --build $(SAME_LAYOUT_FAULTS)/changed > $(SAME_LAYOUT_FAULTS)/changed.txt
	cat $(SAME_LAYOUT_FAULTS)/changed.txt
	grep -q "^FAIL same layout: gldpc_slice/final/gldpc_slice.def has sum" $(SAME_LAYOUT_FAULTS)/changed.txt
	grep -q "^FAIL same layout: gldpc_core/final/gldpc_core.gds is missing" $(SAME_LAYOUT_FAULTS)/changed.txt
