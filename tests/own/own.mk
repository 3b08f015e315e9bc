# Own sign-off checks, for the targets that the signoff command does not measure. Each prints
# "<check>: N passed, M failed" last and fails its target on any failure.
OWN_CHECKS := xprop latency vt-mix outline clock-tree scan-shift views

# Inputs, by default the RTL or the latest database of the flow
FLOW_DIR ?= build/flow
OWN_LATEST_ODB = $(lastword $(sort $(wildcard $(FLOW_DIR)/[3-6]_*.odb)))
NETLIST ?=
VT_INPUT ?= $(OWN_LATEST_ODB)
OUTLINE_ODB ?= $(OWN_LATEST_ODB)
FLOORPLAN_ODB ?= $(FLOW_DIR)/2_2_floorplan.odb
TREE_ODB ?= $(OWN_LATEST_ODB)
TREE_SPEF ?=
SCAN_INPUT ?= $(OWN_LATEST_ODB)
VIEWS_ODB ?= $(FLOW_DIR)/6_final.odb

.PHONY: own-checks own-selftests $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

# Commands by check
own_xprop = tests/own/xprop.sh $(NETLIST)
own_latency = tests/own/latency.sh
own_vt-mix = VT_INPUT=$(VT_INPUT) tests/own/openroad_check.sh vt_mix tests/own/vt_mix.tcl
own_outline = OUTLINE_ODB=$(OUTLINE_ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) tests/own/openroad_check.sh outline tests/own/outline.tcl
own_clock-tree = TREE_ODB=$(TREE_ODB) TREE_SPEF=$(TREE_SPEF) tests/own/openroad_check.sh clock_tree tests/own/clock_tree.tcl
own_scan-shift = tests/own/scan_shift.sh $(SCAN_INPUT)
own_views = VIEWS_DIR=$(HANDOFF_DIR) tests/own/views.sh $(VIEWS_ODB)

# Bad inputs by check, in tests/own/selftest.sh unless named here
own_selftest = $(or $(selftest_$(1)),tests/own/selftest.sh $(subst -,_,$(1)))
selftest_views = VIEWS_DIR=$(HANDOFF_DIR) tests/own/views_selftest.sh $(VIEWS_ODB)

$(OWN_CHECKS):
	$(own_$@)

# The views are those of the final database, built first
views views-selftest: handoff

# Each check run on a bad input that it must fail
$(addsuffix -selftest,$(OWN_CHECKS)):
	$(call own_selftest,$(@:-selftest=))

# All of them, going on after a failure
own-checks:
	@passed=0; failed=0; \
	$(foreach check,$(OWN_CHECKS),if $(own_$(check)); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; ) \
	echo "own-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

own-selftests:
	@passed=0; failed=0; \
	$(foreach check,$(OWN_CHECKS),if $(call own_selftest,$(check)); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; ) \
	echo "own-selftests: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
