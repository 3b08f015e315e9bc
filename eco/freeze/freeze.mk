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
	signoff run $(FREEZE_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/orsay_eq_freeze_bench
