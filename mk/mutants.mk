# Mutants of the sign-off draws that a bench run answers, each written as a
# copy of rtl/, must fail that run through the expected assertion, and two of
# them must be rejected when each expects the other's assertion. The datapath
# unit bench's own mutants include the partition's survivor 32 (a decision on
# a sum of zero).
.PHONY: check-mutant-tests
check-mutant-tests:
	OUT=$(BUILD)/mutant_tests tb/mutant_tests.sh
	OUT=$(BUILD)/mutant_tests_fault tb/mutant_tests.sh --fault 16 25
	mkdir -p build/unit_dp
	$(MAKE) -C tests/unit/dp mutants
