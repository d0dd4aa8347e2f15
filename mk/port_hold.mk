# The slice's framer-input hold offset, measured when its settings give port_hold_measure: the
# partition's register latencies from its routed layout, then the slice's tree before routing.
CORE_LATENCY = $(BUILD)/gldpc_core/reports/clock_latency_fast.rpt
SLICE_HOLD_OFFSETS = $(BUILD)/gldpc_slice/port_hold_offsets.tcl
PORT_HOLD_CASES ?= $(BUILD)/port_hold_cases
HOLD_MEASURE_FLOW = flow/setup.tcl flow/fast_parasitics.tcl flow/port_hold_measure.tcl
HOLD_MEASURE_BLOCK = BLOCK_LEFS=$(BUILD)/gldpc_core/views/gldpc_core.lef BLOCK_LIBS=$(BUILD)/gldpc_core/views/gldpc_core_slow.lib

.PHONY: port-hold-offsets check-port-hold-faults

port-hold-offsets: $(SLICE_HOLD_OFFSETS)

$(CORE_LATENCY): $(BUILD)/gldpc_core/5_route.odb $(CORE_SDC) flow/setup.tcl flow/fast_parasitics.tcl flow/clock_latency.tcl
	LEVEL=gldpc_core SETTINGS=$(SETTINGS_DIR)/gldpc_core.tcl RESULTS=$(BUILD)/gldpc_core DATABASE=$< SDC=$(CORE_SDC) CORNERS=fast \
	  $(PNR) flow/clock_latency.tcl > $(BUILD)/gldpc_core/clock_latency.log 2>&1 \
	  || { tail -5 $(BUILD)/gldpc_core/clock_latency.log; exit 1; }
	cat $@

$(SLICE_HOLD_OFFSETS): $(BUILD)/gldpc_slice/4_cts.odb $(CORE_LATENCY) $(SLICE_SDC) $(HOLD_MEASURE_FLOW) \
  $(SETTINGS_DIR)/gldpc_slice.tcl flow/settings/gldpc_slice.tcl $(BUILD)/gldpc_core/views/gldpc_core.lef
	LEVEL=gldpc_slice SETTINGS=$(SETTINGS_DIR)/gldpc_slice.tcl RESULTS=$(BUILD)/gldpc_slice DATABASE=$< SDC=$(SLICE_SDC) \
	  $(HOLD_MEASURE_BLOCK) BLOCK_LATENCY=$(CORE_LATENCY) CORNERS=fast \
	  $(PNR) flow/port_hold_measure.tcl > $(BUILD)/gldpc_slice/port_hold_measure.log 2>&1 \
	  || { tail -5 $(BUILD)/gldpc_slice/port_hold_measure.log; exit 1; }
	cat $(BUILD)/gldpc_slice/reports/port_hold_measure.rpt

# the slice's routing reads the measured offsets, and is redone when they change
ifneq ($(shell grep -s '^set port_hold_measure' $(SETTINGS_DIR)/gldpc_slice.tcl),)
$(BUILD)/gldpc_slice/route.sum: $(SLICE_HOLD_OFFSETS)
endif

# The measurement on the slice's tree must end with an offset, and must stop, writing none, without
# the partition's report, on a report without registers, and with more than the fast corner loaded,
# at either level.
HOLD_CASE_RUN = LEVEL=gldpc_slice SETTINGS=tests/cases/port_hold/settings.tcl CASE_SETTINGS=$(SETTINGS_DIR)/gldpc_slice.tcl \
  DATABASE=$(BUILD)/gldpc_slice/4_cts.odb SDC=$(SLICE_SDC) $(HOLD_MEASURE_BLOCK)
check-port-hold-faults: $(BUILD)/gldpc_slice/4_cts.odb $(CORE_LATENCY) $(HOLD_MEASURE_FLOW) flow/clock_latency.tcl
	rm -rf $(PORT_HOLD_CASES)
	mkdir -p $(PORT_HOLD_CASES)
	$(HOLD_CASE_RUN) RESULTS=$(PORT_HOLD_CASES)/good BLOCK_LATENCY=$(CORE_LATENCY) CORNERS=fast \
	  $(PNR) flow/port_hold_measure.tcl > $(PORT_HOLD_CASES)/good.log 2>&1
	grep -E '^set port_hold_offsets \{core_clk \{.*\} -?([1-9][0-9]*\.[0-9]{4}|0\.[0-9]*[1-9][0-9]*)\}$$' $(PORT_HOLD_CASES)/good/port_hold_offsets.tcl
	! $(HOLD_CASE_RUN) RESULTS=$(PORT_HOLD_CASES)/no_report BLOCK_LATENCY=$(PORT_HOLD_CASES)/missing.rpt CORNERS=fast \
	  $(PNR) flow/port_hold_measure.tcl > $(PORT_HOLD_CASES)/no_report.log 2>&1
	grep 'no partition report of register latencies' $(PORT_HOLD_CASES)/no_report.log
	! $(HOLD_CASE_RUN) RESULTS=$(PORT_HOLD_CASES)/no_registers BLOCK_LATENCY=tests/cases/port_hold/no_registers.rpt CORNERS=fast \
	  $(PNR) flow/port_hold_measure.tcl > $(PORT_HOLD_CASES)/no_registers.log 2>&1
	grep 'gives no registers of core_clk' $(PORT_HOLD_CASES)/no_registers.log
	! $(HOLD_CASE_RUN) RESULTS=$(PORT_HOLD_CASES)/two_corners BLOCK_LATENCY=$(CORE_LATENCY) CORNERS="slow fast" \
	  $(PNR) flow/port_hold_measure.tcl > $(PORT_HOLD_CASES)/two_corners.log 2>&1
	grep 'load the fast corner alone' $(PORT_HOLD_CASES)/two_corners.log
	! LEVEL=gldpc_core SETTINGS=$(SETTINGS_DIR)/gldpc_core.tcl RESULTS=$(PORT_HOLD_CASES)/slow_partition DATABASE=$(BUILD)/gldpc_core/5_route.odb \
	  SDC=$(CORE_SDC) CORNERS=slow $(PNR) flow/clock_latency.tcl > $(PORT_HOLD_CASES)/slow_partition.log 2>&1
	grep 'load the fast corner alone' $(PORT_HOLD_CASES)/slow_partition.log
	test ! -e $(PORT_HOLD_CASES)/no_report/port_hold_offsets.tcl -a ! -e $(PORT_HOLD_CASES)/no_registers/port_hold_offsets.tcl \
	  -a ! -e $(PORT_HOLD_CASES)/two_corners/port_hold_offsets.tcl -a ! -e $(PORT_HOLD_CASES)/slow_partition/reports/clock_latency_fast.rpt
