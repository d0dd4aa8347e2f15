# Mutants of the slice's draw that a bench run was added for, each written as a
# copy of rtl/, must fail that run.
.PHONY: check-mutant-tests
check-mutant-tests:
	OUT=$(BUILD)/mutant_tests tb/mutant_tests.sh
