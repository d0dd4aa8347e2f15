FLAT_OUT ?= $(OUT)/flat
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/$(RELEASE_SLICE_RUN)/layout/final.v
FLAT_CORE_NETLIST ?= $(SIGNOFF_OUT)/gldpc_core_$(GRADE)/layout/final.v
FLAT_SLICE_SPEF ?= $(SIGNOFF_OUT)/$(RELEASE_SLICE_RUN)/parasitics
FLAT_CORE_SPEF ?= $(SIGNOFF_OUT)/gldpc_core_$(GRADE)/parasitics
FLAT_MODES ?= func_on func_off shift
FLAT_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_SDC ?= constraints/gldpc_slice.MODE.sdc
FLAT_THREADS ?= 2
FLAT_RUN = FLAT_OUT="$(FLAT_OUT)" FLAT_SLICE_NETLIST="$(FLAT_SLICE_NETLIST)" FLAT_CORE_NETLIST="$(FLAT_CORE_NETLIST)" \
  FLAT_SLICE_SPEF="$(FLAT_SLICE_SPEF)" FLAT_CORE_SPEF="$(FLAT_CORE_SPEF)" FLAT_MODES="$(FLAT_MODES)" \
  FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_SDC="$(FLAT_SDC)" FLAT_MACROS="$(MACROS)" FLAT_THREADS="$(FLAT_THREADS)"

.PHONY: check-flat check-flat-faults

# both levels' final netlists and parasitics timed as one design, every mode and corner
check-flat:
	$(FLAT_RUN) tests/flat/run_flat.sh

# a missing SPEF, a short period, an unconstrained output and an unannotated net must each fail
check-flat-faults:
	$(FLAT_RUN) tests/flat/run_faults.sh
