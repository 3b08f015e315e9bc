# Release 1.3: the adaptation freeze, a metal-only change on the release 1.2 database.
# The RTL, model and testbench of release 1.2 stay as they are; the patches in eco/freeze/ are
# applied to a copy in build/freeze/src, which the synthesis, the bench and the ECO read.
FREEZE_DIR := build/freeze
FREEZE_SRC := $(FREEZE_DIR)/src
FREEZE_PATCHES := $(sort $(wildcard eco/freeze/*.patch))
FREEZE_CONFIG := signoff/orsay_eq_freeze.toml
FREEZE_FLOW := $(FREEZE_DIR)/flow
FREEZE_RTL = $(sort $(wildcard $(FREEZE_SRC)/rtl/lib/*.v)) $(sort $(wildcard $(FREEZE_SRC)/rtl/mem/*.v)) \
  $(sort $(wildcard $(FREEZE_SRC)/rtl/*.v))

.PHONY: freeze-src freeze-synth freeze-bench

# The patched copy is made afresh in a scratch folder each time and only files whose content
# changed are replaced, so that later stages, which follow content, rerun only when needed.
freeze-src:
	@rm -rf $(FREEZE_DIR)/src.new && mkdir -p $(FREEZE_DIR)/src.new
	@cp -r rtl model tb tests $(FREEZE_DIR)/src.new/
	@for p in $(FREEZE_PATCHES); do \
	  patch -s -d $(FREEZE_DIR)/src.new -p1 --no-backup-if-mismatch < $$p || { echo "freeze-src: $$p does not apply"; exit 1; }; \
	done
	@find $(FREEZE_DIR)/src.new -name '*.orig' -o -name '*.rej' | grep . && { echo "freeze-src: patch left .orig or .rej files"; exit 1; } || true
	@mkdir -p $(FREEZE_SRC) && rsync -rc --delete $(FREEZE_DIR)/src.new/ $(FREEZE_SRC)/ && rm -rf $(FREEZE_DIR)/src.new
	@echo "freeze-src: $(words $(FREEZE_PATCHES)) patches applied in $(FREEZE_SRC)"

# The patched RTL through the release's own synthesis (flow/config.mk, the same settings)
freeze-synth: freeze-src
	$(MAKE) synth FLOW_DIR=$(FREEZE_FLOW) VERILOG_FILES="$(FREEZE_RTL)"

# The lock, the design and the bench with mutants and coverage on the patched copy
freeze-bench: freeze-src
	signoff run $(FREEZE_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/orsay_eq_freeze_bench

# The patch on a copy of the release database: spares wired in (eco.tcl), the touched nets routed
# with every other wire held (route_patch.tcl), then the GDS as the flow streams it
FREEZE_ECO := $(FREEZE_DIR)/eco
FREEZE_STAMP = @mkdir -p $(FREEZE_ECO)/stamps $(FREEZE_ECO)/logs && $(PYTHON) flow/stamp.py $@

.PHONY: freeze-eco freeze-gds freeze-handoff freeze-views freeze-timing freeze-own-final freeze-signoff freeze-patch-image

freeze-eco: $(FREEZE_ECO)/6_final.odb
freeze-gds: $(FREEZE_ECO)/6_final.gds

$(FREEZE_ECO)/stamps/connect: FORCE $(FLOW_DIR)/6_final.odb
	$(FREEZE_STAMP) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.txt eco/freeze/eco.tcl eco/freeze/reroute_nets.txt \
	  eco/freeze/avoid_spares.txt
$(FREEZE_ECO)/5_eco_connect.odb: $(FREEZE_ECO)/stamps/connect
	START_ODB=$(FLOW_DIR)/6_final.odb START_CHAINS=$(FLOW_DIR)/scan_chains.txt ECO_DIR=$(FREEZE_ECO) \
	  openroad -no_init -no_splash -threads 4 -exit -log $(FREEZE_ECO)/logs/connect.log eco/freeze/eco.tcl >/dev/null \
	  || { tail -5 $(FREEZE_ECO)/logs/connect.log; exit 1; }
	@tail -1 $(FREEZE_ECO)/logs/connect.log

$(FREEZE_ECO)/stamps/route: FORCE $(FREEZE_ECO)/5_eco_connect.odb
	$(FREEZE_STAMP) $(FREEZE_ECO)/5_eco_connect.def $(FREEZE_ECO)/touched_nets.txt eco/freeze/route_patch.tcl flow/settings.tcl
$(FREEZE_ECO)/6_final.odb: $(FREEZE_ECO)/stamps/route
	ECO_ODB=$(FREEZE_ECO)/5_eco_connect.odb ECO_NETS=$(FREEZE_ECO)/touched_nets.txt ECO_OUT=$(FREEZE_ECO)/6_final \
	  RELEASE_ODB=$(FLOW_DIR)/6_final.odb \
	  openroad -no_init -no_splash -threads 8 -exit -log $(FREEZE_ECO)/logs/route.log eco/freeze/route_patch.tcl >/dev/null \
	  || { tail -5 $(FREEZE_ECO)/logs/route.log; exit 1; }

$(FREEZE_ECO)/stamps/gds: FORCE $(FREEZE_ECO)/6_final.odb
	$(FREEZE_STAMP) $(FREEZE_ECO)/6_final.def
$(FREEZE_ECO)/6_final.gds: $(FREEZE_ECO)/stamps/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(FREEZE_ECO)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FREEZE_ECO)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=orsay_eq -rd in_def=$(FREEZE_ECO)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd config_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(FREEZE_ECO)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(FREEZE_ECO)/logs/gds.log 2>&1

# Hand-off of release 1.3 with the release's own scripts, and the spare list with the used
# spares marked. The views are committed in views/freeze/ and compared by the rebuilt check.
FREEZE_HANDOFF := $(FREEZE_DIR)/handoff
FREEZE_HANDOFF_RUN = HANDOFF_DIR=$(FREEZE_HANDOFF) FLOW_DIR=$(FREEZE_ECO) openroad -no_init -no_splash -threads 4 -exit \
  -log $(FREEZE_HANDOFF)/logs/$(1).log flow/$(2).tcl >/dev/null || { tail -5 $(FREEZE_HANDOFF)/logs/$(1).log; exit 1; }

freeze-handoff: $(FREEZE_HANDOFF)/orsay_eq_FF_early.lib

$(FREEZE_HANDOFF)/stamp: FORCE $(FREEZE_ECO)/6_final.gds
	@mkdir -p $(FREEZE_HANDOFF)
	@$(PYTHON) flow/stamp.py $@ $(FREEZE_ECO)/6_final.odb $(FREEZE_ECO)/6_final.gds $(FREEZE_ECO)/mapping.csv \
	  $(HANDOFF_SCRIPTS) $(CONSTRAINTS) eco/freeze/spare_list.py

$(FREEZE_HANDOFF)/orsay_eq_FF_early.lib: $(FREEZE_HANDOFF)/stamp
	rm -rf $(FREEZE_HANDOFF)/constraints $(FREEZE_HANDOFF)/work
	mkdir -p $(FREEZE_HANDOFF)/logs
	cp $(FREEZE_ECO)/6_final.gds $(FREEZE_HANDOFF)/orsay_eq.gds
	$(call FREEZE_HANDOFF_RUN,handoff,handoff)
	$(PYTHON) eco/freeze/spare_list.py $(FREEZE_HANDOFF)/orsay_eq_spares.csv $(FREEZE_ECO)/mapping.csv \
	  $(FREEZE_HANDOFF)/orsay_eq_spares_used.csv
	mv $(FREEZE_HANDOFF)/orsay_eq_spares_used.csv $(FREEZE_HANDOFF)/orsay_eq_spares.csv
	for corner in $(HANDOFF_CORNERS); do \
	  export HANDOFF_CORNER=$$corner; \
	  $(call FREEZE_HANDOFF_RUN,handoff_constraints_$$corner,handoff_constraints); \
	  $(call FREEZE_HANDOFF_RUN,handoff_liberty_$$corner,handoff_liberty); \
	done
	rm -rf $(FREEZE_HANDOFF)/work

update-freeze-views: freeze-handoff
	mkdir -p views/freeze
	cp $(FREEZE_HANDOFF)/orsay_eq.lef $(FREEZE_HANDOFF)/orsay_eq_spares.csv \
	  $(foreach corner,$(HANDOFF_CORNERS),$(FREEZE_HANDOFF)/orsay_eq_$(corner).lib $(FREEZE_HANDOFF)/orsay_eq_$(corner)_early.lib) views/freeze/

# Setup at SS and hold at FF of every path through the patch, in both modes, and the skew of the
# leaf nets that gained flops, on the parasitics that the signoff command extracted
FREEZE_SIGNOFF_OUT := build/signoff/orsay_eq_freeze
freeze-timing:
	@for mode in func shift; do for corner in SS FF; do \
	  ECO_DIR=$(FREEZE_ECO) PATCH_MODE=$$mode PATCH_CORNER=$$corner PATCH_SPEF=$(FREEZE_SIGNOFF_OUT)/parasitics/$$corner.spef \
	    openroad -no_init -no_splash -threads 4 -exit -log $(FREEZE_ECO)/logs/patch_timing_$${mode}_$$corner.log \
	    eco/freeze/patch_timing.tcl >/dev/null || { tail -5 $(FREEZE_ECO)/logs/patch_timing_$${mode}_$$corner.log; exit 1; }; \
	  grep "^worst" $(FREEZE_ECO)/patch_timing_$${mode}_$$corner.txt | sed "s/^/freeze-timing: $$mode $$corner /"; \
	done; done

# The own checks on the ECO database, each with the patched sources where it reads RTL
FREEZE_OWN = OWN_BUILD=build/own_freeze DESIGN_JSON=eco/freeze/design.json
freeze-own-final:
	@passed=0; failed=0; \
	spef=$(FREEZE_SIGNOFF_OUT)/parasitics/SS.spef; [ -s $$spef ] || spef=; \
	for check in \
	  "tests/own/xprop.sh $(FREEZE_ECO)/6_final.odb" \
	  "tests/own/latency.sh" \
	  "VT_INPUT=$(FREEZE_ECO)/6_final.odb tests/own/openroad_check.sh vt_mix tests/own/vt_mix.tcl" \
	  "OUTLINE_ODB=$(FREEZE_ECO)/6_final.odb FLOORPLAN_ODB=$(FLOW_DIR)/2_2_floorplan.odb tests/own/openroad_check.sh outline tests/own/outline.tcl" \
	  "TREE_ODB=$(FREEZE_ECO)/6_final.odb TREE_SPEF=$$spef tests/own/openroad_check.sh clock_tree tests/own/clock_tree.tcl" \
	  "SCAN_CHAINS=$(FREEZE_ECO)/scan_chains.txt tests/own/scan_shift.sh $(FREEZE_ECO)/6_final.odb" \
	  "VIEWS_DIR=$(FREEZE_HANDOFF) tests/own/views.sh $(FREEZE_ECO)/6_final.odb"; do \
	  if env $(FREEZE_OWN) bash -c "$$check"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "freeze-own-final: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off of release 1.3: every check of its configuration, then the patch's timing report and
# the own checks on the ECO database
freeze-signoff: freeze-synth freeze-handoff
	@mkdir -p build/reports
	signoff run $(FREEZE_CONFIG) -j $(SIGNOFF_JOBS) --out $(FREEZE_SIGNOFF_OUT) --record 2>&1 | tee build/reports/signoff_freeze.txt; \
	  status=$${PIPESTATUS[0]}; \
	  $(MAKE) -s freeze-timing | tee build/reports/freeze_timing.txt; \
	  timing=$${PIPESTATUS[0]}; \
	  $(MAKE) -s freeze-own-final | tee build/reports/own_final_freeze.txt; \
	  own=$${PIPESTATUS[0]}; \
	  echo "freeze-signoff: command exit $$status, $$(tail -1 build/reports/signoff_freeze.txt)"; \
	  echo "freeze-signoff: $$(tail -1 build/reports/own_final_freeze.txt)"; \
	  [ $$status -eq 0 ] && [ $$timing -eq 0 ] && [ $$own -eq 0 ]

# Picture of the patch on the release 1.3 layout for the run records (runs/patch-1.3.png)
freeze-patch-image: $(FREEZE_ECO)/6_final.gds
	klayout -zz -rd gds=$(FREEZE_ECO)/6_final.gds -rd def_file=$(FREEZE_ECO)/6_final.def \
	  -rd nets=$(FREEZE_ECO)/touched_nets.txt -rd mapping=$(FREEZE_ECO)/mapping.csv -rd png=runs/patch-1.3.png \
	  -r eco/freeze/patch_image.py
