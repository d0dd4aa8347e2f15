# both levels unless LEVEL names one, whose NETLIST and PARTITION_NETLIST are each a DEF or Verilog
CHECKS_LEVELS = $(or $(LEVEL),gldpc_core gldpc_slice)
CHECKS_SIM = SIM4_CHECKS="$(SIM4_CHECKS)" SIM4_NETLIST="$(SIM4_NETLIST)" PARTITION_LEF="$(BUILD)/gldpc_core/views/gldpc_core.lef"

.PHONY: check-scan check-reset4 check-bist-netlist checks-variables

checks-variables:
	@if [ -n "$(NETLIST)$(PARTITION_NETLIST)" ] && [ -z "$(LEVEL)" ]; then \
	  echo "a netlist needs LEVEL=gldpc_core or LEVEL=gldpc_slice"; exit 1; fi

# scan shift through every chain after a reset pulse, then the same check on a re-wired chain
check-scan: $(addprefix check-scan-,$(CHECKS_LEVELS))

check-scan-%: checks-variables
	$(CHECKS_SIM) tests/scan/run_scan.sh $* $(or $(NETLIST),$(BUILD)/$*/3_place.def) \
	  $(or $(PARTITION_NETLIST),$(BUILD)/gldpc_core/3_place.def)
	$(CHECKS_SIM) tests/scan/run_scan_fault.sh $*

# known control outputs after the shortest resets, on the RTL, the netlist and the RTL with a reset removed
check-reset4: checks-variables
	@if [ "$(or $(LEVEL),gldpc_slice)" != gldpc_slice ]; then \
	  echo "the reset check runs at gldpc_slice only"; exit 1; fi
	$(CHECKS_SIM) tests/reset4/run_reset4.sh rtl
	$(CHECKS_SIM) tests/reset4/run_reset4.sh netlist $(or $(NETLIST),$(BUILD)/gldpc_slice/synth/gldpc_slice.v) \
	  $(or $(PARTITION_NETLIST),$(BUILD)/gldpc_core/synth/gldpc_core.v)
	$(CHECKS_SIM) tests/reset4/run_reset4_fault.sh

# memory BIST with the kit's macros and with one faulty macro of each type
check-bist-netlist: $(addprefix check-bist-netlist-,$(CHECKS_LEVELS))

check-bist-netlist-%: checks-variables
	$(CHECKS_SIM) tests/bist_netlist/run_bist_netlist.sh $* $(or $(NETLIST),$(BUILD)/$*/synth/$*.v) \
	  $(or $(PARTITION_NETLIST),$(BUILD)/gldpc_core/synth/gldpc_core.v)
