# ----------------------------------------------------------------------------
# Makefile
# Build targets of the block
# ----------------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := all

include tools/tools.mk

FINAL_DEF    := build/grk/final/grk.def
FINAL_SPARES := build/grk/final/grk_spares.tsv
FINAL_ODB := $(ORFS_RESULTS)/6_final.odb

SIGNOFF_CONFIG := signoff/grk.toml
SIGNOFF_OUT    := build/signoff/grk

# ============================================================================
# Targets
# ============================================================================

.PHONY: all ci cases checks signoff picture mbist-power drc-extra views reach supply-drop \
        clock-insertion power-breakdown

all: gds handoff

# Checks of every landing
ci:
	bash scripts/ci.sh

# Test cases from the reference model, and the model's own check
cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/grk_model.py --check

# The project's own checks of the final layout
checks: gds handoff
	$(MAKE) scan-sim SIM_ODB=$(FINAL_ODB)
	$(MAKE) mbist-sim SIM_ODB=$(FINAL_ODB)
	$(MAKE) reset-sim
	$(MAKE) pivot-sim
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF) --settings flow/config.mk
	$(PYTHON) scripts/check_spares.py $(FINAL_DEF) $(FINAL_SPARES)
	$(PYTHON) scripts/scan_wirelength.py $(FINAL_DEF)
	$(MAKE) reach
	$(MAKE) clock-insertion
	$(MAKE) mbist-power
	$(MAKE) views

# Clock insertion delay and skew in each mode, on a routed DEF and the slow
# SPEF of the same layout from the hand-off, one session a mode
CLOCK_DEF  ?= $(FINAL_DEF)
CLOCK_SPEF ?= $(HANDOFF_DIR)/spef/grk_slow.spef
CLOCK_WORK ?= build/clock_insertion

clock-insertion: handoff
	rm -rf $(CLOCK_WORK)
	mkdir -p $(CLOCK_WORK)
	for mode in $(MODES); do \
	  $(SESSION_ENV) GRK_MODE=$$mode GRK_DEF=$(abspath $(CLOCK_DEF)) GRK_SPEF=$(abspath $(CLOCK_SPEF)) \
	    GRK_REPORT=$(abspath $(CLOCK_WORK))/$$mode.txt \
	    $(OPENROAD) -exit -threads 1 flow/clock_report.tcl > $(CLOCK_WORK)/$$mode.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for mode in $(MODES); do cat $(CLOCK_WORK)/$$mode.txt 2>/dev/null || tail -3 $(CLOCK_WORK)/$$mode.log; done; \
	exit $$status

# Supply pins that the chip's router can reach on the handed-off abstract,
# three a rail on each of the north and south edges at least
REACH_LEF ?= $(HANDOFF_DIR)/grk.lef

reach: handoff
	$(VIEWS_PYTHON) scripts/check_reach.py $(REACH_LEF) --tech-lef $(KIT_DIR)/lef/sg13g2_tech.lef

# Hand-off views read back in a fresh timing session against sign-off's
# timing of the same layout, and the abstract against the GDS and the models
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEWS_WORK   ?= build/views

views: handoff
	$(VIEWS_PYTHON) scripts/check_views.py --views $(HANDOFF_DIR) --signoff $(SIGNOFF_OUT) \
	  --work $(VIEWS_WORK) --kit-dir $(KIT_DIR) --sram-dir $(SRAM_DIR) --stream-map $(KIT_DIR)/sg13g2.map \
	  --macros $(MACROS) --modes $(MODES) --corners $(CORNERS) --jobs 4

# Power and static drop with the MBIST run as the workload, in mode mbist.
# The sign-off configuration keeps the update workload, which draws more.
mbist-power: gds
	mkdir -p build/power
	{ cat $(SIGNOFF_CONFIG); printf '\n[power]\nworkload = "test=mbist"\nmode     = "mbist"\n'; } > build/power/grk.toml
	signoff run build/power/grk.toml --only power,ir --out build/signoff/grk_mbist_power

# Workload power by class, unit and register enable, from a sign-off run's
# power and activity and the DEF of the same layout
POWER_DIR  ?= $(SIGNOFF_OUT)
POWER_DEF  ?= $(FINAL_DEF)
POWER_WORK ?= build/power_breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_DIR) $(POWER_DEF) --out $(POWER_WORK)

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
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Static drop of each rail fed at chosen supply pins only. SUPPLY_DROP_PINS
# names the pins left unfed, as NET:x0,y0,x1,y1 boxes in um. Run with -j2 to
# solve both rails at once.
SUPPLY_DEF       ?= $(FINAL_DEF)
SUPPLY_POWER     ?= $(SIGNOFF_OUT)/power/instances.tsv
SUPPLY_DROP_PINS ?=
SUPPLY_WORK      ?= build/supply_drop
SUPPLY_NETS      := VDD VSS

.PHONY: $(SUPPLY_NETS:%=supply-drop-%)

supply-drop: $(SUPPLY_NETS:%=supply-drop-%)

$(SUPPLY_NETS:%=supply-drop-%): supply-drop-%:
	mkdir -p $(SUPPLY_WORK)
	GRK_NET=$* GRK_DEF=$(SUPPLY_DEF) GRK_POWER=$(SUPPLY_POWER) GRK_DROP_PINS="$(SUPPLY_DROP_PINS)" \
	  GRK_WORK=$(SUPPLY_WORK) KIT_DIR=$(KIT_DIR) GRK_SRAM_DIR=$(SRAM_DIR) GRK_MACROS="$(MACROS)" \
	  $(OPENROAD) -exit -threads 1 scripts/supply_drop.tcl > $(SUPPLY_WORK)/$*.log 2>&1 \
	  || { tail -n 20 $(SUPPLY_WORK)/$*.log; exit 1; }
	grep -A6 '^net ' $(SUPPLY_WORK)/$*.log

# Small pictures of the final layout for the README: the whole die, and the
# supply straps and pins around the south cut. Drawn at full width, where the
# viewer still shows standard cells, then scaled down. The die size is
# written under it, since the viewer's scale bar is lost in the scaling.
PICTURE_WORK := build/picture

picture: gds
	mkdir -p $(PICTURE_WORK) doc/images
	QT_QPA_PLATFORM=offscreen $(SESSION_ENV) GRK_DEF=$(abspath $(FINAL_DEF)) \
	  GRK_IMAGE=$(abspath $(PICTURE_WORK))/grk.png GRK_PINS_IMAGE=$(abspath $(PICTURE_WORK))/grk_pins.png \
	  $(OPENROAD) -exit flow/picture_pins.tcl > $(PICTURE_WORK)/picture.log 2>&1
	die=$$(awk '/^UNITS DISTANCE/ { unit = $$4 } \
	  /^DIEAREA/ { printf "%.2f x %.2f um", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' \
	  $(FINAL_DEF)); \
	test -n "$$die"; \
	convert $(PICTURE_WORK)/grk.png -resize 640x \
	  -background white -gravity south -splice 0x24 -font DejaVu-Sans -fill black -pointsize 15 \
	  -annotate +0+4 "Die $$die, spare clusters in orange" -colors 64 doc/images/grk_layout.png
	convert $(PICTURE_WORK)/grk_pins.png -resize 480x \
	  -background white -gravity south -splice 0x24 -font DejaVu-Sans -fill black -pointsize 13 \
	  -annotate +0+4 "South edge, 120 x 60 um around the cut" -colors 32 doc/images/grk_supply_pins.png
