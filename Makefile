# ----------------------------------------------------------------------------
# Makefile
# Build targets of the block
# ----------------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/tools.mk

FINAL_DEF := build/grk/final/grk.def
FINAL_ODB := $(ORFS_RESULTS)/6_final.odb

# ============================================================================
# Targets
# ============================================================================

.PHONY: all ci cases checks signoff picture mbist-power drc-extra views

all: gds handoff

# Checks of every landing
ci:
	bash scripts/ci.sh

# Test cases from the reference model, and the model's own check
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/grk_model.py --check

# The project's own checks of the final layout
checks: gds
	$(MAKE) scan-sim SIM_ODB=$(FINAL_ODB)
	$(MAKE) mbist-sim SIM_ODB=$(FINAL_ODB)
	$(MAKE) reset-sim
	$(MAKE) pivot-sim
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF) --settings flow/config.mk
	$(PYTHON) scripts/scan_wirelength.py $(FINAL_DEF)
	$(MAKE) mbist-power
	$(MAKE) views

# Hand-off views read back in a fresh timing session against sign-off's
# timing of the same layout, and the abstract against the GDS and the models
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_WORK   ?= build/views

views: handoff
	$(VIEWS_PYTHON) scripts/check_views.py --views $(HANDOFF_DIR) --signoff build/signoff/grk \
	  --work $(VIEWS_WORK) --kit-dir $(KIT_DIR) --sram-dir $(SRAM_DIR) --stream-map $(KIT_DIR)/sg13g2.map \
	  --macros $(MACROS) --modes $(MODES) --corners $(CORNERS) --jobs 4

# Power and static drop with the MBIST run as the workload, in mode mbist.
# The sign-off configuration keeps the update workload, which draws more.
mbist-power: gds
	mkdir -p build/power
	{ cat signoff/grk.toml; printf '\n[power]\nworkload = "test=mbist"\nmode     = "mbist"\n'; } > build/power/grk.toml
	signoff run build/power/grk.toml --only power,ir --out build/signoff/grk_mbist_power

# DRC with the kit's extra rule decks as well, which the sign-off
# configuration leaves out, on a copy of the final layout so that a rebuild
# does not change it under the run. It takes hours: a record, not a verdict.
DRC_EXTRA := build/drc_extra
drc-extra: gds
	mkdir -p $(DRC_EXTRA)
	cp $(FINAL_DEF) build/grk/final/grk.gds $(DRC_EXTRA)/
	sed -e 's/^patience *=.*/patience = 20/' -e 's/^extra_rules *=.*/extra_rules = true/' \
	  -e 's#build/grk/final/#$(DRC_EXTRA)/#' signoff/grk.toml > $(DRC_EXTRA)/grk.toml
	sha256sum $(DRC_EXTRA)/grk.def $(DRC_EXTRA)/grk.gds > $(DRC_EXTRA)/layout.sha256
	signoff run $(DRC_EXTRA)/grk.toml --only drc -j 8 --out build/signoff/grk_drc_extra

# Everything from a clean checkout, then the sign-off command and the checks.
# A check that fails is reported and the others still run. SIGNOFF_FLAGS can
# add --release.
SIGNOFF_FLAGS ?=

signoff: gds handoff
	status=0; \
	signoff run signoff/grk.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Small picture of the final layout for the README
# Drawn at full width, where the viewer still shows standard cells, then
# scaled down.
# The die size is written under it, since the viewer's scale bar is lost in
# the scaling.
picture: final
	mkdir -p doc/images
	die=$$(awk '/^UNITS DISTANCE/ { unit = $$4 } \
	  /^DIEAREA/ { printf "%.2f x %.2f um", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' \
	  $(ORFS_RESULTS)/6_final.def); \
	test -n "$$die"; \
	convert $(ORFS_REPORTS)/6_final.png -resize 640x \
	  -background white -gravity south -splice 0x24 -font DejaVu-Sans -fill black -pointsize 15 \
	  -annotate +0+4 "Die $$die" -colors 64 doc/images/grk_layout.png
