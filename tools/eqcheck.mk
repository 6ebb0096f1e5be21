# ----------------------------------------------------------------------------
# eqcheck.mk
# Placed netlist against the synthesized one with eqcheck
# ----------------------------------------------------------------------------

EQCHECK         ?= eqcheck
EQ_THREADS      ?= 4
EQ_BUDGET       ?= 900
EQ_SYNTH_ODB    ?= $(ORFS_RESULTS)/1_synth.odb
EQ_STITCHED_ODB ?= $(ORFS_RESULTS)/3_3_place_gp.odb
EQ_PLACED_ODB   ?= $(ORFS_RESULTS)/3_place.odb

# eqcheck refuses a path through a link and inputs in its own folder, so each
# proof runs in a real folder with its inputs in in/.
EQ_DIR := $(shell readlink -f build)/dft/eqcheck

EQ_LIBERTY   = [$(shell printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]

# Writes the netlist of database $(1) without scan_out into $(2)
define eq_netlist
	EQ_ODB=$(abspath $(1)) EQ_NETLIST=$(2) $(LAYPNR) -exit -threads $(EQ_THREADS) \
	  $(CURDIR)/tools/eqcheck_netlist.tcl > $(2).log 2>&1
endef

# Runs the proof in folder $(1)
define eq_prove
	@cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E "Verdict|diagnosis" run.log | cut -c1-600; \
	echo "eqcheck: $(notdir $(1)) exit $$status after $$(( $$(date +%s) - $$(cat $(EQ_DIR)/start) )) s"; \
	exit $$status
endef

.PHONY: equivalence

# ============================================================================
# Equivalence
# ============================================================================

# The proof runs in two steps. The synthesized netlist, as the floorplan read
# it, is proved against the netlist as stitched after global placement, with
# registers free, since the stitch adds lockup latches. That netlist is then
# proved against the placed one register by register, since repair changes
# only logic between registers. Proved in one step, the repaired logic left
# the search without an answer after 20 minutes. The RTL against the
# synthesized netlist rests on sign-off's RTL check: with the gated RTL that
# synthesis reads as reference and its stages as hints, the search left 277
# points open after 15 minutes, and against the RTL itself, with clock gates
# standing for enables, 249.
equivalence:
	@test -f $(EQ_SYNTH_ODB) || { echo "eqcheck: $(EQ_SYNTH_ODB) is missing, run make place first"; exit 1; }
	@test -f $(EQ_STITCHED_ODB) || { echo "eqcheck: $(EQ_STITCHED_ODB) is missing, run make place first"; exit 1; }
	@test -f $(EQ_PLACED_ODB) || { echo "eqcheck: $(EQ_PLACED_ODB) is missing, run make place first"; exit 1; }
	@test $(EQ_STITCHED_ODB) -nt $(NETLIST) || { echo "eqcheck: $(EQ_STITCHED_ODB) is older than $(NETLIST)"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/synth/in $(EQ_DIR)/layout/in $(EQ_DIR)/rebuild
	date +%s > $(EQ_DIR)/start

# Synthesis of the gated RTL again. It must give the flow's netlist byte for
# byte, which shows that neither the RTL nor the gating step has changed since.
	cp $(SYNTH_DIR)/rtl_findings.txt $(EQ_DIR)/rebuild/
	cd $(EQ_DIR)/rebuild && PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) GRK_MACROS="$(MACROS)" \
	  $(GATESYN) $(CURDIR)/tools/synth.tcl grk_top $(GATED_LIST) $(abspath $(FLOW_SDC)) $(EQ_DIR)/rebuild \
	  $(EQ_THREADS) > synth.log 2>&1
	@cmp -s $(EQ_DIR)/rebuild/grk_top.v $(NETLIST) || \
	  { echo "eqcheck: the RTL or synthesis changed after $(NETLIST) was built, run make place"; exit 1; }

# Netlists
	$(call eq_netlist,$(EQ_SYNTH_ODB),$(EQ_DIR)/synth/in/synth.v)
	$(call eq_netlist,$(EQ_STITCHED_ODB),$(EQ_DIR)/synth/in/stitched.v)
	cp $(EQ_DIR)/synth/in/stitched.v $(EQ_DIR)/layout/in/stitched.v
	$(call eq_netlist,$(EQ_PLACED_ODB),$(EQ_DIR)/layout/in/placed.v)

# Synthesized against stitched netlist
	printf '%s\n' \
	  "input_paths: ['in/synth.v', 'in/stitched.v']" \
	  "verilog_design1_top: 'grk_top'" \
	  "verilog_design2_top: 'grk_top'" \
	  "liberty_files: $(EQ_LIBERTY)" \
	  "mode: replace" \
	  "clock: ['clk', 'axi_aclk', 'tck']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  > $(EQ_DIR)/synth/job.yaml
	$(call eq_prove,$(EQ_DIR)/synth)

# Stitched against placed netlist, register by register
	printf '%s\n' \
	  "input_paths: ['in/stitched.v', 'in/placed.v']" \
	  "verilog_design1_top: 'grk_top'" \
	  "verilog_design2_top: 'grk_top'" \
	  "liberty_files: $(EQ_LIBERTY)" \
	  "registers: paired" \
	  "clock: ['clk', 'axi_aclk', 'tck']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  > $(EQ_DIR)/layout/job.yaml
	$(call eq_prove,$(EQ_DIR)/layout)
