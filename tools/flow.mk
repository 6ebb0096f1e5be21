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

# ============================================================================
# Design inputs
# ============================================================================

DESIGN_JSON ?= design.json
FLOW_SDC    ?= constraints/grk_flow.sdc
RTL_LIST    ?= $(SYNTH_DIR)/files.txt

FLOW_BUILD   := $(abspath build/flow)
SYNTH_DIR    := $(FLOW_BUILD)/synth
ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/grk/base
ORFS_LOGS    := $(ORFS_WORK)/logs/ihp-sg13g2/grk/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/grk/base
NETLIST      := $(SYNTH_DIR)/grk_top.v

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth floorplan place

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' \
               2>/dev/null)

$(SYNTH_DIR)/files.txt: $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	$(PYTHON) -c 'import json, os; design = json.load(open("$<")); \
	  folders = ["+incdir+" + os.path.abspath(folder) for folder in design.get("inc") or []]; \
	  print("\n".join(folders + [os.path.abspath(path) for path in design["files"]]))' > $@

# A new netlist removes every layout stage after it.
$(ORFS_RESULTS)/1_2_yosys.v: $(RTL_LIST) $(RTL_FILES) $(wildcard constraints/*.sdc) $(FLOW_SDC) \
                             tools/synth.tcl
	mkdir -p $(SYNTH_DIR) $(ORFS_RESULTS)
	cd $(SYNTH_DIR) && PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) GRK_MACROS="$(MACROS)" \
	  $(GATESYN) $(CURDIR)/tools/synth.tcl grk_top $(abspath $(RTL_LIST)) $(abspath $(FLOW_SDC)) \
	  $(SYNTH_DIR) $(FLOW_THREADS) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/unit_cells.py $(NETLIST) $(SYNTH_DIR)/cells_by_unit.txt $(SLOW_LIBS)
	rm -f $(ORFS_RESULTS)/1_synth.* $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_* $(ORFS_RESULTS)/4_* \
	  $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $@

synth: $(ORFS_RESULTS)/1_2_yosys.v

# ============================================================================
# Layout
# ============================================================================

# The synthesized netlist is handed in as 1_2_yosys.v, so make must never
# rebuild it: -o keeps it and the SDC as they are.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
       GRK_ROOT=$(CURDIR) GRK_NETLIST=$(NETLIST) GRK_FLOW_SDC=$(abspath $(FLOW_SDC)) \
       GRK_SRAM_DIR=$(SRAM_DIR) GRK_MACROS="$(MACROS)" GRK_UNIT_CELLS=$(SYNTH_DIR)/cells_by_unit.txt \
       -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# The flow's own make does not follow the hooks and settings: a change in
# them removes the layout stages.
LAYOUT_INPUTS := $(wildcard flow/*.tcl flow/*.mk) $(wildcard constraints/*.sdc)

$(ORFS_RESULTS)/layout_inputs.stamp: $(LAYOUT_INPUTS)
	mkdir -p $(ORFS_RESULTS)
	rm -f $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_* $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* \
	  $(ORFS_RESULTS)/6_*
	touch $@

floorplan: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/layout_inputs.stamp
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	cd $(ORFS_RESULTS) && GRK_ROOT=$(CURDIR) GRK_FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  GRK_SRAM_DIR=$(SRAM_DIR) GRK_MACROS="$(MACROS)" KIT_DIR=$(KIT_DIR) \
	  $(LAYPNR) -exit -threads $(FLOW_THREADS) $(CURDIR)/flow/check_place.tcl 2>&1 \
	  | tee $(ORFS_LOGS)/3_6_check.log; test $${PIPESTATUS[0]} -eq 0
	cd $(ORFS_RESULTS) && QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) GRK_SRAM_DIR=$(SRAM_DIR) \
	  GRK_MACROS="$(MACROS)" GRK_DEF=$(ORFS_RESULTS)/3_place.def GRK_IMAGE=$(ORFS_REPORTS)/3_place.png \
	  $(OPENROAD) -exit $(CURDIR)/flow/picture.tcl > $(ORFS_LOGS)/3_7_picture.log 2>&1
