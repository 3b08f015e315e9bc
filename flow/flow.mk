# Physical flow of orsay_eq_l2, ORFS synthesis and then our own OpenROAD stages through placement.
# Each stage reruns when the content of its inputs changes (flow/stamp.py), never on dates alone.
FLOW_DIR ?= build/flow
FLOW_THREADS := 8
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
DESIGN := orsay_eq_l2
FLOW_MACROS := $(shell sed -n 's/^MACRO_NAMES = //p' flow/config.mk)

RTL_FILES := $(or $(VERILOG_FILES),$(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/mem/*.v)) $(sort $(wildcard rtl/*.v)))
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*
ORFS_DIR := $(FLOW_DIR)/orfs/results/asap7/$(DESIGN)/base
ORFS_ARGS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$(abspath $(RTL_FILES))"
OPENROAD_STAGE = FLOW_DIR=$(FLOW_DIR) /usr/bin/time -f "$(1) %e s" -a -o $(FLOW_DIR)/reports/stage_times.txt \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl
STAGE_COMMON := flow/common.tcl flow/settings.tcl
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
# The stages read the functional mode alone, so the shift mode's file is no input of theirs
STAGE_CONSTRAINTS := $(filter-out constraints/shift.sdc,$(CONSTRAINTS))
STAMP = @mkdir -p $(FLOW_DIR)/stamps $(FLOW_DIR)/logs $(FLOW_DIR)/reports && $(PYTHON) flow/stamp.py $@

.PHONY: synth floorplan place flow-ci flow-checks check-constraints check-layout check-floorplan \
  early-signoff place-image layout-image place-ir FORCE
FORCE:

synth: $(FLOW_DIR)/1_synth.odb $(FLOW_DIR)/reports/1_synth_cells.txt
floorplan: $(FLOW_DIR)/2_6_pdn.odb
place: $(FLOW_DIR)/3_3_detail_place.odb $(FLOW_DIR)/reports/3_3_place_timing.txt

# Synthesis
$(FLOW_DIR)/stamps/synth: FORCE
	$(STAMP) $(RTL_FILES) flow/config.mk "setting:$(SYNTH_DONT_USE)"
$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/stamps/synth
	rm -rf $(FLOW_DIR)/orfs
	/usr/bin/time -f "synth %e s" -a -o $(FLOW_DIR)/reports/stage_times.txt $(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) synth
	cp $(ORFS_DIR)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_DIR)/1_synth.odb $@

$(FLOW_DIR)/stamps/synth_report: FORCE $(FLOW_DIR)/1_synth.odb
	$(STAMP) $(FLOW_DIR)/1_synth.odb flow/synth_report.tcl $(STAGE_COMMON)
$(FLOW_DIR)/reports/1_synth_cells.txt: $(FLOW_DIR)/stamps/synth_report
	$(call OPENROAD_STAGE,synth_report)

# Floorplan stages
$(FLOW_DIR)/stamps/scan_swap: FORCE $(FLOW_DIR)/1_synth.odb
	$(STAMP) $(FLOW_DIR)/1_synth.odb flow/scan_swap.tcl $(STAGE_COMMON)
$(FLOW_DIR)/2_1_scan.odb: $(FLOW_DIR)/stamps/scan_swap
	$(call OPENROAD_STAGE,scan_swap)

$(FLOW_DIR)/stamps/floorplan: FORCE $(FLOW_DIR)/2_1_scan.odb
	$(STAMP) $(FLOW_DIR)/2_1_scan.odb flow/floorplan.tcl $(STAGE_COMMON)
$(FLOW_DIR)/2_2_floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	$(call OPENROAD_STAGE,floorplan)

$(FLOW_DIR)/stamps/macro_place: FORCE $(FLOW_DIR)/2_2_floorplan.odb
	$(STAMP) $(FLOW_DIR)/2_2_floorplan.odb flow/macro_place.tcl $(STAGE_COMMON)
$(FLOW_DIR)/2_3_macro_place.odb: $(FLOW_DIR)/stamps/macro_place
	$(call OPENROAD_STAGE,macro_place)

$(FLOW_DIR)/stamps/pin_place: FORCE $(FLOW_DIR)/2_3_macro_place.odb
	$(STAMP) $(FLOW_DIR)/2_3_macro_place.odb flow/pin_place.tcl flow/pins.tcl $(STAGE_COMMON)
$(FLOW_DIR)/2_4_pin_place.odb: $(FLOW_DIR)/stamps/pin_place
	$(call OPENROAD_STAGE,pin_place)

$(FLOW_DIR)/stamps/tapcell: FORCE $(FLOW_DIR)/2_4_pin_place.odb
	$(STAMP) $(FLOW_DIR)/2_4_pin_place.odb flow/tapcell.tcl $(STAGE_COMMON)
$(FLOW_DIR)/2_5_tapcell.odb: $(FLOW_DIR)/stamps/tapcell
	$(call OPENROAD_STAGE,tapcell)

$(FLOW_DIR)/stamps/pdn: FORCE $(FLOW_DIR)/2_5_tapcell.odb
	$(STAMP) $(FLOW_DIR)/2_5_tapcell.odb flow/pdn.tcl $(STAGE_COMMON)
$(FLOW_DIR)/2_6_pdn.odb: $(FLOW_DIR)/stamps/pdn
	$(call OPENROAD_STAGE,pdn)

# Placement stages
$(FLOW_DIR)/stamps/global_place: FORCE $(FLOW_DIR)/2_6_pdn.odb
	$(STAMP) $(FLOW_DIR)/2_6_pdn.odb flow/global_place.tcl flow/pins.tcl $(STAGE_CONSTRAINTS) $(STAGE_COMMON)
$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/stamps/global_place
	$(call OPENROAD_STAGE,global_place)

$(FLOW_DIR)/stamps/resize: FORCE $(FLOW_DIR)/3_1_global_place.odb
	$(STAMP) $(FLOW_DIR)/3_1_global_place.odb flow/resize.tcl flow/spares.tcl $(STAGE_CONSTRAINTS) $(STAGE_COMMON)
$(FLOW_DIR)/3_2_resize.odb: $(FLOW_DIR)/stamps/resize
	$(call OPENROAD_STAGE,resize)

$(FLOW_DIR)/stamps/detail_place: FORCE $(FLOW_DIR)/3_2_resize.odb
	$(STAMP) $(FLOW_DIR)/3_2_resize.odb flow/detail_place.tcl $(STAGE_COMMON)
$(FLOW_DIR)/3_3_detail_place.odb: $(FLOW_DIR)/stamps/detail_place
	$(call OPENROAD_STAGE,detail_place)

$(FLOW_DIR)/stamps/place_timing: FORCE $(FLOW_DIR)/3_3_detail_place.odb
	$(STAMP) $(FLOW_DIR)/3_3_detail_place.odb flow/place_timing.tcl $(STAGE_CONSTRAINTS) $(STAGE_COMMON)
$(FLOW_DIR)/reports/3_3_place_timing.txt: $(FLOW_DIR)/stamps/place_timing
	$(call OPENROAD_STAGE,place_timing)

# Checks of the placed design, each of which fails the target
PLACED_ODB := $(FLOW_DIR)/3_3_detail_place.odb

check-constraints: $(PLACED_ODB)
	for mode in func shift; do \
	  MODE=$$mode CHECK_ODB=$(PLACED_ODB) FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	    -log $(FLOW_DIR)/logs/check_constraints_$$mode.log flow/check_constraints.tcl || exit 1; \
	done

check-layout: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) LEGAL=1 FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  -log $(FLOW_DIR)/logs/check_layout.log flow/check_layout.tcl

check-floorplan: $(PLACED_ODB)
	FLOORPLAN_ODB=$(FLOW_DIR)/2_2_floorplan.odb PLACED_ODB=$(PLACED_ODB) FLOW_DIR=$(FLOW_DIR) \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit -log $(FLOW_DIR)/logs/check_floorplan.log flow/check_floorplan.tcl

early-signoff: $(PLACED_ODB)
	signoff run signoff/$(DESIGN).toml -D flow=$(FLOW_DIR) --early $(PLACED_ODB) --out $(FLOW_DIR)/signoff_early

flow-checks: check-constraints check-layout check-floorplan

flow-ci: synth place flow-checks early-signoff

# Static drop on the placed design, outside CI
place-ir: $(PLACED_ODB)
	$(call OPENROAD_STAGE,place_ir)

# Layout picture of the final GDS for the README and the run records
layout-image: $(FLOW_DIR)/6_final.gds
	klayout -zz -rd gds=$(FLOW_DIR)/6_final.gds -rd png=runs/layout-l2.png -r flow/layout_image.py

# Placement picture for the run records
place-image: $(PLACED_ODB)
	klayout -zz -rd def_file=$(FLOW_DIR)/3_3_detail_place.def -rd png=runs/placement-l2.png -r flow/place_image.py

# Back end: scan stitching, clock tree, routing, final database and GDS
.PHONY: scan-stitch cts route eco final gds
scan-stitch: $(FLOW_DIR)/4_1_scan_stitch.odb
cts: $(FLOW_DIR)/4_2_cts.odb
route: $(FLOW_DIR)/5_2_detail_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/stamps/scan_stitch: FORCE $(FLOW_DIR)/3_3_detail_place.odb
	$(STAMP) $(FLOW_DIR)/3_3_detail_place.odb flow/scan_stitch.tcl $(STAGE_CONSTRAINTS) $(STAGE_COMMON)
$(FLOW_DIR)/4_1_scan_stitch.odb: $(FLOW_DIR)/stamps/scan_stitch
	$(call OPENROAD_STAGE,scan_stitch)

$(FLOW_DIR)/stamps/cts: FORCE $(FLOW_DIR)/4_1_scan_stitch.odb
	$(STAMP) $(FLOW_DIR)/4_1_scan_stitch.odb flow/cts.tcl flow/clock_report.tcl $(STAGE_CONSTRAINTS) $(STAGE_COMMON)
$(FLOW_DIR)/4_2_cts.odb: $(FLOW_DIR)/stamps/cts
	$(call OPENROAD_STAGE,cts)

$(FLOW_DIR)/stamps/global_route: FORCE $(FLOW_DIR)/4_2_cts.odb
	$(STAMP) $(FLOW_DIR)/4_2_cts.odb flow/global_route.tcl $(STAGE_CONSTRAINTS) $(STAGE_COMMON)
$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/stamps/global_route
	$(call OPENROAD_STAGE,global_route)

$(FLOW_DIR)/stamps/detail_route: FORCE $(FLOW_DIR)/5_1_global_route.odb
	$(STAMP) $(FLOW_DIR)/5_1_global_route.odb flow/detail_route.tcl $(STAGE_COMMON)
$(FLOW_DIR)/5_2_detail_route.odb: $(FLOW_DIR)/stamps/detail_route
	$(call OPENROAD_STAGE,detail_route)

# Setup and hold repair on the routed database, as an ECO that routes only the changed nets
$(FLOW_DIR)/stamps/eco: FORCE $(FLOW_DIR)/5_2_detail_route.odb
	$(STAMP) $(FLOW_DIR)/5_2_detail_route.odb flow/eco.tcl $(STAGE_CONSTRAINTS) $(STAGE_COMMON)
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/stamps/eco
	$(call OPENROAD_STAGE,eco)

$(FLOW_DIR)/stamps/finish: FORCE $(FLOW_DIR)/5_3_eco.odb
	$(STAMP) $(FLOW_DIR)/5_3_eco.odb flow/finish.tcl $(STAGE_CONSTRAINTS) $(STAGE_COMMON)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/finish
	$(call OPENROAD_STAGE,finish)

# GDS streamed by KLayout as in the ORFS gds step. The technology file's LEF paths count from
# the DEF's folder, so it is written there. The fakeram and fakeregfile macros have no layout
# and stay empty cells.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,$(FLOW_MACROS),$(ASAP7_DIR)/lef/$(name).lef)
GDS_CELLS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/stamps/gds: FORCE $(FLOW_DIR)/6_final.odb
	$(STAMP) $(FLOW_DIR)/6_final.def
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/stamps/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f "gds %e s" -a -o $(FLOW_DIR)/reports/stage_times.txt \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd config_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1

# Hand-off views for chip integration, from the final database: GDS, abstract, netlists,
# parasitics, standalone constraints of both modes and a late and an early timing model at
# each corner. Each corner gets sessions of its own, so that no view mixes two corners. The
# views go to a folder of their own beside the stage databases, and are rebuilt when the content
# of an input changes.
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPTS := $(addprefix flow/,handoff.tcl handoff_session.tcl handoff_constraints.tcl handoff_liberty.tcl settings.tcl)
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -threads 4 -exit \
  -log $(HANDOFF_DIR)/logs/$(1).log flow/$(2).tcl >/dev/null || { tail -5 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }

.PHONY: handoff update-views
handoff: $(HANDOFF_DIR)/$(DESIGN)_FF_early.lib

$(HANDOFF_DIR)/stamp: FORCE $(FLOW_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	@$(PYTHON) flow/stamp.py $@ $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds $(HANDOFF_SCRIPTS) $(CONSTRAINTS)

# The last corner's early model is the last file written, so it stands for the whole set
$(HANDOFF_DIR)/$(DESIGN)_FF_early.lib: $(HANDOFF_DIR)/stamp
	rm -rf $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/work
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	$(call HANDOFF_RUN,handoff,handoff)
	for corner in $(HANDOFF_CORNERS); do \
	  export HANDOFF_CORNER=$$corner; \
	  $(call HANDOFF_RUN,handoff_constraints_$$corner,handoff_constraints); \
	  $(call HANDOFF_RUN,handoff_liberty_$$corner,handoff_liberty); \
	done
	rm -rf $(HANDOFF_DIR)/work

# The abstract, the timing models and the standalone constraints are committed in views/l2/. The
# rebuilt check of the signoff command compares them with a fresh build, so make signoff builds
# the views first.
update-views: handoff
	mkdir -p views/l2/constraints
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_spares.csv \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner)_early.lib) views/l2/
	cp $(HANDOFF_DIR)/constraints/$(DESIGN)_*.sdc views/l2/constraints/

signoff-release: handoff
