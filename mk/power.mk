POWER_RUN ?= $(SIGNOFF_OUT)/gldpc_slice_flat_$(GRADE)-workload
POWER_OUT ?= $(OUT)/power_breakdown/$(notdir $(POWER_RUN))
POWER_CORNER ?= typ_1p20V_25C
# The open timer, because the router's tool puts the flip-flops' internal power a third below the
# sign-off's and misses its total by 14.6%.
POWER_TIMER ?= openroad -no_splash -exit -threads $(THREADS)

.PHONY: power-breakdown check-power-breakdown-fault

power-breakdown: $(POWER_OUT)/breakdown.rst

# the timer reads the power run's own netlist, parasitics, macro Liberty and activity
$(POWER_OUT)/instances.tsv: scripts/power_breakdown.tcl constraints/gldpc_slice.clocks.tcl $(POWER_RUN)/report.json
	mkdir -p $(@D)
	POWER_LEFS="$(CELL_LEFS)" \
	  POWER_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib $(sort $(wildcard $(POWER_RUN)/power/macro*.lib))" \
	  POWER_DEF=$(POWER_RUN)/layout/final.def POWER_SPEF=$(POWER_RUN)/parasitics/$(POWER_CORNER).spef \
	  POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_CLOCKS=constraints/gldpc_slice.clocks.tcl POWER_TSV=$@.tmp \
	  $(POWER_TIMER) scripts/power_breakdown.tcl > $(POWER_OUT)/timer.log 2>&1 \
	  || { grep -v '^\[INFO' $(POWER_OUT)/timer.log | tail -20; rm -f $@.tmp; exit 1; }
	grep -E '^(activity|instances):' $(POWER_OUT)/timer.log
	mv $@.tmp $@

$(POWER_OUT)/breakdown.rst: $(POWER_OUT)/instances.tsv scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --tsv $< --report $(POWER_RUN)/report.json --out $@.tmp
	mv $@.tmp $@

# The row of the macro that draws most left out must miss the sign-off figure, and a datapath register of
# no known stage must find no unit.
POWER_FAULT = $(POWER_OUT)/fault
check-power-breakdown-fault: $(POWER_OUT)/instances.tsv scripts/power_breakdown.py
	mkdir -p $(POWER_FAULT)
	awk -F'\t' '$$3 == "macro" { print $$4 + $$5 + $$6 "\t" $$1 }' $< | sort -g | tail -1 | cut -f2 > $(POWER_FAULT)/macro.txt
	awk -F'\t' 'NR == FNR { macro = $$0; next } $$1 != macro' $(POWER_FAULT)/macro.txt $< > $(POWER_FAULT)/macro.tsv
	test $$(($$(wc -l < $<) - $$(wc -l < $(POWER_FAULT)/macro.tsv))) -eq 1
	! python3 scripts/power_breakdown.py --tsv $(POWER_FAULT)/macro.tsv --report $(POWER_RUN)/report.json \
	  --out $(POWER_FAULT)/macro.rst > $(POWER_FAULT)/macro.log
	cat $(POWER_FAULT)/macro.log
	grep -q "^FAIL power breakdown: the total misses the sign-off figure" $(POWER_FAULT)/macro.log
	sed 's/^u_core\.u_datapath\.wr_data\[0\]\$$/u_core.u_datapath.stray_data[0]$$/' $< > $(POWER_FAULT)/stray.tsv
	! cmp -s $< $(POWER_FAULT)/stray.tsv
	! python3 scripts/power_breakdown.py --tsv $(POWER_FAULT)/stray.tsv --report $(POWER_RUN)/report.json \
	  --out $(POWER_FAULT)/stray.rst > $(POWER_FAULT)/stray.log
	cat $(POWER_FAULT)/stray.log
	grep -q "^FAIL power breakdown: cells without a unit: 1, first u_core.u_datapath.stray_data\[0\]" $(POWER_FAULT)/stray.log
	@echo "PASS power breakdown fault: the breakdown fails without one macro and on a register of no unit"

# the flat run's bench window at 133 MHz: the same switching per cycle and the same leakage; a table
# with a line cut short must fail
.PHONY: power-133 power-133-fault
power-133: $(POWER_RUN)/power/instances.tsv scripts/power_at_period.py
	python3 scripts/power_at_period.py $< --period 6.666 --at 7.518

power-133-fault: $(POWER_RUN)/power/instances.tsv scripts/power_at_period.py
	mkdir -p $(POWER_OUT)/fault
	head -2 $< > $(POWER_OUT)/fault/short.tsv
	printf 'cut\tsg13g2_inv_1\t0.1\t0.1\n' >> $(POWER_OUT)/fault/short.tsv
	! python3 scripts/power_at_period.py $(POWER_OUT)/fault/short.tsv --period 6.666 --at 7.518 > $(POWER_OUT)/fault/short.txt
	grep -q "^FAIL power at period: .*: 4 fields" $(POWER_OUT)/fault/short.txt
	@echo "PASS power at period fault: a line cut short fails"

# two sign-off power runs of the same netlist side by side, by class of cell; a run whose table lacks its
# largest row must fail, since its classes no longer add up to its power figure
POWER_BASE ?= $(SIGNOFF_OUT)/gldpc_slice_flat_150-workload
POWER_CLASS_OUT ?= $(OUT)/power_by_class/$(notdir $(POWER_RUN))
.PHONY: power-by-class power-by-class-fault
power-by-class: scripts/power_by_class.py
	mkdir -p $(POWER_CLASS_OUT)
	python3 scripts/power_by_class.py --base $(POWER_BASE) --new $(POWER_RUN) \
	  --names "$(notdir $(POWER_BASE))" "$(notdir $(POWER_RUN))" --out $(POWER_CLASS_OUT)/by_class.rst

power-by-class-fault: scripts/power_by_class.py
	rm -rf $(POWER_CLASS_OUT)/fault
	mkdir -p $(POWER_CLASS_OUT)/fault/power
	cp $(POWER_RUN)/report.json $(POWER_CLASS_OUT)/fault/
	awk -F'\t' 'NR > 1 { print $$6 "\t" $$0 }' $(POWER_RUN)/power/instances.tsv | sort -g -r | tail -n +2 \
	  | cut -f2- | sort > $(POWER_CLASS_OUT)/fault/body.tsv
	head -1 $(POWER_RUN)/power/instances.tsv | cat - $(POWER_CLASS_OUT)/fault/body.tsv > $(POWER_CLASS_OUT)/fault/power/instances.tsv
	! python3 scripts/power_by_class.py --base $(POWER_BASE) --new $(POWER_CLASS_OUT)/fault > $(POWER_CLASS_OUT)/fault/out.txt 2>&1
	grep -q "^FAIL power by class: .* sums to" $(POWER_CLASS_OUT)/fault/out.txt
	@echo "PASS power by class fault: a table without its largest row fails"
