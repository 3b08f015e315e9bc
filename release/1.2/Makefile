# Orsay-EQ block: tests, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/orsay_eq.toml

.PHONY: ci ci-steps model-check long-run vectors bench lanes-check early signoff signoff-release clean-signoff

# The checks of this tree on their own. The testbench under signoff and the flow through
# placement share no files, so they run side by side, each printing its output when it ends.
CI_STEPS := model-check lanes-check bench flow-ci

ci:
	$(MAKE) -j 3 --output-sync=target $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

model-check:
	$(PYTHON) model/check_model.py

# Clean and noisy channels of both modes for 50 million symbols each, in the model's arithmetic
# (C, checked against the model first), the acquisition sweep, the cost of the leakage, and every
# step size from 12 to 15 for 200 million symbols, and a clean channel with an echo for 1 billion
# symbols at every step size above the reset MU_FF. About 70 minutes on 14 cores, so not in CI.
LONG_RUN_JOBS ?= 14

# Every part runs, and the target fails if any part fails
long-run:
	@status=0; \
	for command in cross-check "long -j 4" sweep "steps -j $(LONG_RUN_JOBS)" bias "echoes -j $(LONG_RUN_JOBS)"; do \
	  $(PYTHON) model/long_run.py $$command || status=1; \
	done; \
	exit $$status

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 6

# The whole sign-off: the design rebuilt to GDS, every check of the signoff command in both
# modes and every corner, then the project's own scripts on the final database. It fails on a
# verdict of FAIL or ERROR, and on an own check that fails without a row in signoff/pending.
# The run writes its figures to runs/signoff.csv, which is committed with the run's record.
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := build/signoff/orsay_eq
FINAL_ODB := build/flow/6_final.odb

signoff: signoff-release

signoff-release: gds
	@mkdir -p build/reports
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) --record 2>&1 | tee build/reports/signoff.txt; \
	  status=$${PIPESTATUS[0]}; \
	  $(MAKE) -s own-final | tee build/reports/own_final.txt; \
	  own=$${PIPESTATUS[0]}; \
	  echo "signoff: command exit $$status, $$(tail -1 build/reports/signoff.txt)"; \
	  echo "signoff: $$(tail -1 build/reports/own_final.txt)"; \
	  [ $$status -eq 0 ] && [ $$own -eq 0 ]

# The own checks on the final database, with the clock tree judged on the SS parasitics that
# the signoff command extracted (the placement estimate where there are none), and the
# report of the stall paths
own-final:
	@passed=0; failed=0; open=0; \
	spef=$(SIGNOFF_OUT)/parasitics/SS.spef; [ -s $$spef ] || spef=; \
	for check in $(OWN_CHECKS); do \
	  key=$$(echo $$check | tr - _); \
	  if $(MAKE) -s $$check NETLIST=$(FINAL_ODB) VT_INPUT=$(FINAL_ODB) OUTLINE_ODB=$(FINAL_ODB) \
	       TREE_ODB=$(FINAL_ODB) TREE_SPEF=$$spef SCAN_INPUT=$(FINAL_ODB); then \
	    passed=$$((passed + 1)); \
	  elif grep -q "^$$key " signoff/pending; then \
	    open=$$((open + 1)); echo "own-final: $$check fails and is listed in signoff/pending"; \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ -s $(SIGNOFF_OUT)/parasitics/SS.spef ]; then \
	  SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef FAST_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	    openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log build/flow/logs/stall_report.log flow/stall_report.tcl >/dev/null || failed=$$((failed + 1)); \
	else \
	  echo "own-final: no extracted parasitics, so no stall-path report"; failed=$$((failed + 1)); \
	fi; \
	echo "own-final: $$passed passed, $$open open, $$failed failed"; \
	[ $$failed -eq 0 ]

# Elaboration must stop for any lane count but 3 and 4
lanes-check:
	bash tests/lanes_check.sh

-include flow/flow.mk
-include tests/own/own.mk
