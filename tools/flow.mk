# ----------------------------------------------------------------------------
# flow.mk
# Synthesis and layout steps on gatesyn and laypnr
# ----------------------------------------------------------------------------

# ============================================================================
# Tools and kit
# ============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad
YOSYS        ?= yosys
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_THREADS ?= 8

KIT_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS    := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
             RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MODES     := func shift capture mbist
CORNERS   := slow typ fast

# The tree builder trades skew for data-path slack unless it is bounded.
CTS_TOOL_ARGS := -max_skew 0.25

# ============================================================================
# Design inputs
# ============================================================================

DESIGN_JSON ?= design.json
FLOW_SDC    ?= constraints/grk_flow.sdc
RTL_LIST    ?= $(SYNTH_DIR)/files.txt

FLOW_BUILD   := $(abspath build/flow)
STAGE_DIR    := $(FLOW_BUILD)/stages
SYNTH_DIR    := $(FLOW_BUILD)/synth
ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/grk/base
ORFS_LOGS    := $(ORFS_WORK)/logs/ihp-sg13g2/grk/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/grk/base
NETLIST      := $(SYNTH_DIR)/grk_top.v

SIGNOFF_DIR  := $(abspath build/grk)
HANDOFF_DIR  := $(SIGNOFF_DIR)/handoff

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' \
               2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)

# ============================================================================
# Stage inputs
# ============================================================================

# A stage is redone when the content of its inputs changes. Each stage has a
# key file holding the hashes of its inputs, rewritten only when they differ,
# and a mark written when the stage ends. Marks follow each other by date,
# so a redone stage redoes every stage after it.
STAGE_INPUTS_synth     := $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) flow/clock_gating.tcl tools/synth.tcl \
                          flow/unit_cells.py
STAGE_INPUTS_floorplan := $(NETLIST) $(SYNTH_DIR)/cells_by_unit.txt $(SDC_FILES) flow/config.mk \
                          flow/floorplan_size.tcl flow/floorplan_post.tcl flow/scan_swap.tcl \
                          flow/floorplan.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_pins.tcl \
                          flow/tracks.tcl flow/route_layers.tcl flow/rc_fitted.tcl flow/parasitics.tcl
STAGE_INPUTS_place     := flow/pins.tcl flow/place_post.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_order.py flow/scan_chains.tcl \
                          flow/place_repair.tcl flow/check_place.tcl
STAGE_INPUTS_cts       := flow/config_cts.mk flow/cts_gates.tcl flow/cts_post.tcl
STAGE_INPUTS_clocks    := flow/clock_report.tcl flow/parasitics.tcl
STAGE_INPUTS_route     := flow/config_route.mk flow/route_global.tcl flow/route_detail.tcl
STAGE_INPUTS_recover   := flow/write_def.tcl flow/extract_signoff.tcl flow/recover.tcl flow/load_routed.tcl flow/rc_fitted.tcl \
                          flow/parasitics.tcl
STAGE_INPUTS_eco       := flow/eco.tcl flow/load_routed.tcl flow/rc_fitted.tcl flow/parasitics.tcl
STAGE_INPUTS_handoff   := flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_sdc.py flow/handoff_lef.py \
                          flow/scan_chains.tcl
STAGE_INPUTS_picture   := flow/picture.tcl

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# Tool options of a stage count as its inputs too.
STAGE_OPTIONS_cts := $(CTS_TOOL_ARGS)

$(STAGE_DIR)/%.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(patsubst $(CURDIR)/%,%,$(STAGE_INPUTS_$*))); echo "$(STAGE_OPTIONS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

$(STAGE_DIR)/floorplan.key: $(NETLIST)

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth floorplan place cts route recover eco final gds handoff

# gatesyn leaves nearly every enable in the core ungated: the scan-mode
# bypass of the reset synchronizers, selected from the tck domain, makes the
# clear of each core register untimed for it. The gates are therefore put in
# by Yosys on the RTL first, and gatesyn builds the gated design with the
# RTL of the modules that the gating step leaves whole. The RTL's warnings
# come from a reference reading of the RTL itself.
GATED_RTL  := $(SYNTH_DIR)/gated.v
GATED_LIST := $(SYNTH_DIR)/gated_files.txt

$(NETLIST): $(STAGE_DIR)/synth.key
	mkdir -p $(SYNTH_DIR)
	$(PYTHON) -c 'import json, os; design = json.load(open("$(DESIGN_JSON)")); \
	  folders = ["+incdir+" + os.path.abspath(folder) for folder in design.get("inc") or []]; \
	  print("\n".join(folders + [os.path.abspath(path) for path in design["files"]]))' > $(RTL_LIST)
	$(GATESYN) ref --top grk_top $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --findings $(SYNTH_DIR)/rtl_findings.txt \
	  -o $(SYNTH_DIR)/rtl_reference.v -f $(abspath $(RTL_LIST)) > $(SYNTH_DIR)/rtl_reference.log 2>&1
	GRK_LIBERTY="$(SLOW_LIBS)" GRK_RTL_LIST=$(abspath $(RTL_LIST)) GRK_GATED=$(GATED_RTL) \
	  GRK_GATED_LIST=$(GATED_LIST) $(YOSYS) -q -l $(SYNTH_DIR)/clock_gating.log -c flow/clock_gating.tcl > /dev/null
	cd $(SYNTH_DIR) && PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) GRK_MACROS="$(MACROS)" \
	  $(GATESYN) $(CURDIR)/tools/synth.tcl grk_top $(GATED_LIST) $(abspath $(FLOW_SDC)) \
	  $(SYNTH_DIR) $(FLOW_THREADS) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/unit_cells.py $(NETLIST) $(SYNTH_DIR)/cells_by_unit.txt $(SLOW_LIBS)
	touch $@

synth: $(NETLIST)

# ============================================================================
# Layout stages
# ============================================================================

# The stages of the flow are run by their do- targets, which ignore dates;
# the keys above decide what is redone.
ORFS_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(1) \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
       GRK_ROOT=$(CURDIR) GRK_NETLIST=$(NETLIST) GRK_FLOW_SDC=$(abspath $(FLOW_SDC)) \
       GRK_SRAM_DIR=$(SRAM_DIR) GRK_MACROS="$(MACROS)" GRK_UNIT_CELLS=$(SYNTH_DIR)/cells_by_unit.txt \
       CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
ORFS = $(call ORFS_IN,$(ORFS_WORK))

# Environment of the project's own laypnr and openroad sessions
SESSION_ENV = GRK_ROOT=$(CURDIR) GRK_FLOW_SDC=$(abspath $(FLOW_SDC)) GRK_SRAM_DIR=$(SRAM_DIR) \
              GRK_MACROS="$(MACROS)" KIT_DIR=$(KIT_DIR) GRK_LAYER_RC=$(CURDIR)/flow/rc_fitted.tcl

# Removes the results, logs and reports of the stages from the given number on
define clear_from
	for stage in $(shell seq $(1) 6); do \
	  rm -rf $(ORFS_RESULTS)/$${stage}_* $(ORFS_LOGS)/$${stage}_* $(ORFS_REPORTS)/$${stage}_*; \
	done
endef

# Draws DEF $(1) into picture $(2)
define picture
	cd $(ORFS_RESULTS) && QT_QPA_PLATFORM=offscreen $(SESSION_ENV) GRK_DEF=$(1) GRK_IMAGE=$(2) \
	  $(OPENROAD) -exit $(CURDIR)/flow/picture.tcl > $(ORFS_LOGS)/picture_$(notdir $(basename $(2))).log 2>&1
endef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

$(STAGE_DIR)/floorplan.done: $(STAGE_DIR)/floorplan.key
	$(call clear_from,1)
	mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth do-floorplan
	touch $@

floorplan: $(STAGE_DIR)/floorplan.done

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(STAGE_DIR)/place.done: $(STAGE_DIR)/place.key $(STAGE_DIR)/floorplan.done
	$(call clear_from,3)
	$(ORFS) do-place
	cd $(ORFS_RESULTS) && $(SESSION_ENV) $(LAYPNR) -exit -threads $(FLOW_THREADS) \
	  $(CURDIR)/flow/check_place.tcl 2>&1 | tee $(ORFS_LOGS)/3_6_check.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

$(ORFS_REPORTS)/3_place.png: $(STAGE_DIR)/place.done $(STAGE_DIR)/picture.key
	$(call picture,$(ORFS_RESULTS)/3_place.def,$@)

place: $(STAGE_DIR)/place.done $(ORFS_REPORTS)/3_place.png

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

$(STAGE_DIR)/cts.done: $(STAGE_DIR)/cts.key $(STAGE_DIR)/place.done
	$(call clear_from,4)
	$(ORFS) do-cts
	touch $@

# Insertion delay and skew of the core tree in each mode, one session a mode:
# database $(1), reports and logs named from $(2), extraction when $(3) is 1
define clock_reports
	rm -f $(ORFS_REPORTS)/$(2)_*.txt
	cd $(ORFS_RESULTS) && for mode in $(MODES); do \
	  $(SESSION_ENV) GRK_MODE=$$mode GRK_DB=$(1) GRK_EXTRACT=$(3) GRK_REPORT=$(ORFS_REPORTS)/$(2)_$$mode.txt \
	    $(LAYPNR) -exit -threads 2 $(CURDIR)/flow/clock_report.tcl > $(ORFS_LOGS)/$(2)_$$mode.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(ORFS_REPORTS)/$(2)_*.txt; exit $$status
endef

$(STAGE_DIR)/clocks.done: $(STAGE_DIR)/clocks.key $(STAGE_DIR)/cts.done
	$(call clock_reports,4_cts.odb,4_clocks,0)
	touch $@

$(ORFS_REPORTS)/4_cts.png: $(STAGE_DIR)/cts.done $(STAGE_DIR)/picture.key
	$(call picture,$(ORFS_RESULTS)/4_cts.def,$@)

cts: $(STAGE_DIR)/cts.done $(STAGE_DIR)/clocks.done $(ORFS_REPORTS)/4_cts.png

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(STAGE_DIR)/route.done: $(STAGE_DIR)/route.key $(STAGE_DIR)/cts.done $(STAGE_DIR)/clocks.done
	$(call clear_from,5)
	$(ORFS) do-route
	touch $@

# Power recovery starts from the routed and filled database with sign-off's
# parasitics: OpenROAD extracts a DEF of it as sign-off does, since laypnr
# reads no SPEF of another corner setting, and laypnr's session reads them.
RECOVER_WORK := $(ORFS_RESULTS)/recover

$(STAGE_DIR)/recover.done: $(STAGE_DIR)/recover.key $(STAGE_DIR)/route.done
	$(call clear_from,6)
	rm -rf $(RECOVER_WORK) $(ORFS_RESULTS)/5_4_recover.* $(ORFS_LOGS)/5_4_recover*.log
	mkdir -p $(RECOVER_WORK)
	cd $(ORFS_RESULTS) && $(SESSION_ENV) GRK_DB=5_3_fillcell.odb GRK_DEF=$(RECOVER_WORK)/5_3_fillcell.def \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/write_def.tcl > $(ORFS_LOGS)/5_4_recover_def.log 2>&1
	cd $(RECOVER_WORK) && $(SESSION_ENV) GRK_DEF=5_3_fillcell.def GRK_OUT=$(RECOVER_WORK) \
	  $(OPENROAD) -exit -threads 1 $(CURDIR)/flow/extract_signoff.tcl > $(ORFS_LOGS)/5_4_recover_extract.log 2>&1
	cd $(ORFS_RESULTS) && $(SESSION_ENV) GRK_DB=5_3_fillcell.odb GRK_OUT=5_4_recover GRK_REPORTS=$(ORFS_REPORTS) \
	  GRK_SPEF_SLOW=$(RECOVER_WORK)/grk_slow.spef GRK_SPEF_FAST=$(RECOVER_WORK)/grk_fast.spef \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/recover.tcl 2>&1 \
	  | tee $(ORFS_LOGS)/5_4_recover.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# The ECO starts from the recovered database, so it can be rerun as often as
# its script changes.
$(STAGE_DIR)/eco.done: $(STAGE_DIR)/eco.key $(STAGE_DIR)/recover.done
	$(call clear_from,6)
	rm -f $(ORFS_RESULTS)/5_5_eco.* $(ORFS_LOGS)/5_5_eco.log
	cd $(ORFS_RESULTS) && $(SESSION_ENV) GRK_DB=5_4_recover.odb GRK_OUT=5_5_eco GRK_REPORTS=$(ORFS_REPORTS) \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/eco.tcl 2>&1 \
	  | tee $(ORFS_LOGS)/5_5_eco.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ORFS_RESULTS)/5_5_eco.odb $(ORFS_RESULTS)/5_route.odb
	touch $@

route: $(STAGE_DIR)/route.done
recover: $(STAGE_DIR)/recover.done
eco: $(STAGE_DIR)/eco.done

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

$(STAGE_DIR)/final.done: $(STAGE_DIR)/eco.done
	$(call clear_from,6)
	$(ORFS) do-finish
	touch $@

# The tree's budget again, on the routed and extracted database
$(STAGE_DIR)/final_clocks.done: $(STAGE_DIR)/clocks.key $(STAGE_DIR)/final.done
	$(call clock_reports,6_final.odb,6_clocks,1)
	touch $@

$(STAGE_DIR)/gds.done: $(STAGE_DIR)/final.done
	rm -f $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	$(ORFS) do-gds
	touch $@

$(ORFS_REPORTS)/6_final.png: $(STAGE_DIR)/final.done $(STAGE_DIR)/picture.key
	$(call picture,$(ORFS_RESULTS)/6_final.def,$@)

final: $(STAGE_DIR)/final.done $(STAGE_DIR)/final_clocks.done $(ORFS_REPORTS)/6_final.png

# ============================================================================
# Sign-off files
# ============================================================================

$(SIGNOFF_DIR)/synth/grk.v: $(NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(SIGNOFF_DIR)/final/grk.def: $(STAGE_DIR)/final.done
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/6_final.def $@
	cp $(ORFS_RESULTS)/spares.tsv $(SIGNOFF_DIR)/final/grk_spares.tsv

$(SIGNOFF_DIR)/final/grk.gds: $(STAGE_DIR)/gds.done
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/6_final.gds $@

gds: $(SIGNOFF_DIR)/synth/grk.v $(SIGNOFF_DIR)/final/grk.def $(SIGNOFF_DIR)/final/grk.gds \
     $(STAGE_DIR)/final_clocks.done $(ORFS_REPORTS)/6_final.png

# ============================================================================
# Hand-off views
# ============================================================================

# The parasitics and the reference registers of the port budgets come from
# OpenROAD's extraction and timer, which sign-off runs too: laypnr's
# extraction gave a sixth of their resistance, and its arrival helper chose
# other registers. Timing models are written in one laypnr session a corner,
# so no view takes another corner's delays. The abstract, the netlist and the
# scan chains come from the slow session. The abstract's bloated TopMetal2
# obstruction is cut back around the supply pins, which reach the die edge.
HANDOFF_WORK := $(FLOW_BUILD)/handoff

$(STAGE_DIR)/handoff.done: $(STAGE_DIR)/handoff.key $(STAGE_DIR)/final.done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_WORK)
	cd $(ORFS_RESULTS) && $(SESSION_ENV) GRK_STEP=parasitics GRK_DEF=6_final.def GRK_OUT=$(HANDOFF_DIR) \
	  $(OPENROAD) -exit -threads 1 $(CURDIR)/flow/handoff.tcl > $(ORFS_LOGS)/handoff_parasitics.log 2>&1
	cd $(ORFS_RESULTS) && for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    $(SESSION_ENV) GRK_MODE=$$mode GRK_CORNER=$$corner GRK_DEF=6_final.def \
	      GRK_SPEF=$(HANDOFF_DIR)/spef/grk_$$corner.spef GRK_ARRIVALS=$(HANDOFF_WORK)/$${mode}_$$corner.tsv \
	      $(OPENROAD) -exit -threads 1 $(CURDIR)/flow/handoff_sdc.tcl \
	      > $(ORFS_LOGS)/handoff_sdc_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	  test $$status -eq 0 || exit 1; \
	done
	$(PYTHON) flow/handoff_sdc.py --root $(CURDIR) --arrivals $(HANDOFF_WORK) --out $(HANDOFF_DIR)/sdc \
	  --summary $(ORFS_REPORTS)/handoff_references.tsv --modes $(MODES) --corners $(CORNERS)
	cd $(ORFS_RESULTS) && for corner in $(CORNERS); do \
	  $(SESSION_ENV) GRK_STEP=views GRK_CORNER=$$corner GRK_DB=6_final.odb GRK_OUT=$(HANDOFF_DIR) \
	    $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/handoff.tcl \
	    > $(ORFS_LOGS)/handoff_$$corner.log 2>&1 || exit 1; \
	done
	$(PYTHON) flow/handoff_lef.py $(HANDOFF_DIR)/grk.lef --out $(HANDOFF_DIR)/grk.lef
	touch $@

$(HANDOFF_DIR)/grk.gds: $(STAGE_DIR)/gds.done $(STAGE_DIR)/handoff.done
	cp $(ORFS_RESULTS)/6_final.gds $@

handoff: $(STAGE_DIR)/handoff.done $(HANDOFF_DIR)/grk.gds
