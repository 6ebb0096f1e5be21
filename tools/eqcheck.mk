# ----------------------------------------------------------------------------
# eqcheck.mk
# Equivalence proofs from RTL to placed netlist with eqcheck
# ----------------------------------------------------------------------------

EQCHECK             ?= eqcheck
EQ_THREADS          ?= 4
EQ_BUDGET           ?= 900
EQ_GATING_BUDGET    ?= 300
EQ_SYNTHESIS_BUDGET ?= 600
EQ_SYNTH_ODB        ?= $(ORFS_RESULTS)/1_synth.odb
EQ_STITCHED_ODB     ?= $(ORFS_RESULTS)/3_3_place_gp.odb
EQ_PLACED_ODB       ?= $(ORFS_RESULTS)/3_place.odb

# eqcheck refuses a path through a link and inputs in its own folder, so each
# proof runs in a real folder with its inputs in in/.
EQ_DIR       := $(shell readlink -f build)/dft/eqcheck
EQ_SYNTHESIS := $(EQ_DIR)/synthesis

EQ_LIBERTY   = [$(shell printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')]

# Writes the netlist of database $(1) without scan_out into $(2)
define eq_netlist
	EQ_ODB=$(abspath $(1)) EQ_NETLIST=$(2) $(LAYPNR) -exit -threads $(EQ_THREADS) \
	  $(CURDIR)/tools/eqcheck_netlist.tcl > $(2).log 2>&1
endef

# Runs the proof in folder $(1), named $(2) in the messages
define eq_run
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E "Verdict|diagnosis" run.log | cut -c1-600; \
	echo "eqcheck: $(2) exit $$status after $$(( $$(date +%s) - $$(cat $(EQ_DIR)/start) )) s"; \
	exit $$status
endef

.PHONY: equivalence equivalence-gating

# ============================================================================
# Equivalence
# ============================================================================

# The RTL is proved against the gated text that synthesis reads, part by
# part. The gated text is proved against the synthesized netlist as the
# floorplan read it, with the stages of synthesis as hints, while that netlist
# is proved against the netlist as stitched after global placement, with
# registers free, since the stitch adds lockup latches. That netlist is then
# proved against the placed one register by register, since repair changes
# only logic between registers. Proved in one step, the repaired logic left
# the search without an answer after 20 minutes.
equivalence: equivalence-gating
	@test -f $(EQ_SYNTH_ODB) || { echo "eqcheck: $(EQ_SYNTH_ODB) is missing, run make place first"; exit 1; }
	@test -f $(EQ_STITCHED_ODB) || { echo "eqcheck: $(EQ_STITCHED_ODB) is missing, run make place first"; exit 1; }
	@test -f $(EQ_PLACED_ODB) || { echo "eqcheck: $(EQ_PLACED_ODB) is missing, run make place first"; exit 1; }
	@test $(EQ_STITCHED_ODB) -nt $(NETLIST) || { echo "eqcheck: $(EQ_STITCHED_ODB) is older than $(NETLIST)"; exit 1; }
	rm -rf $(EQ_SYNTHESIS) $(EQ_DIR)/synth $(EQ_DIR)/layout $(EQ_DIR)/rebuild
	mkdir -p $(EQ_SYNTHESIS)/in $(EQ_DIR)/synth/in $(EQ_DIR)/layout/in $(EQ_DIR)/rebuild
	date +%s > $(EQ_DIR)/start

# Synthesis of the gated RTL again, with its stages kept. It must give the
# flow's netlist byte for byte, which shows that neither the RTL nor the gating
# step has changed since.
	cp $(SYNTH_DIR)/rtl_findings.txt $(EQ_DIR)/rebuild/
	cd $(EQ_DIR)/rebuild && PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) GRK_MACROS="$(MACROS)" \
	  EQ_STAGES=$(EQ_SYNTHESIS)/in/stages $(GATESYN) $(CURDIR)/tools/eqcheck_stages.tcl $(CURDIR)/tools/synth.tcl \
	  grk_top $(GATED_LIST) $(abspath $(FLOW_SDC)) $(EQ_DIR)/rebuild $(EQ_THREADS) > synth.log 2>&1
	@cmp -s $(EQ_DIR)/rebuild/grk_top.v $(NETLIST) || \
	  { echo "eqcheck: the RTL or synthesis changed after $(NETLIST) was built, run make place"; exit 1; }

# Netlists
	$(call eq_netlist,$(EQ_SYNTH_ODB),$(EQ_DIR)/synth/in/synth.v)
	cp $(EQ_DIR)/synth/in/synth.v $(EQ_SYNTHESIS)/in/synth.v
	$(call eq_netlist,$(EQ_STITCHED_ODB),$(EQ_DIR)/synth/in/stitched.v)
	cp $(EQ_DIR)/synth/in/stitched.v $(EQ_DIR)/layout/in/stitched.v
	$(call eq_netlist,$(EQ_PLACED_ODB),$(EQ_DIR)/layout/in/placed.v)

# Gated text against synthesized netlist. The x constants of the gated text
# are the don't-cares of Yosys (arms never taken, reads past the end of an
# array, parallel cases), so the reference lets them take any value. Where the
# netlist had to agree for every value of an x, 274 points were still open
# after 10 minutes. The netlist lacks scan_out, which the RTL ties to 0.
	$(GATESYN) ref --top grk_top $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --names slang --remove-port scan_out \
	  -o $(EQ_SYNTHESIS)/in/ref.v -f $(GATED_LIST) > $(EQ_SYNTHESIS)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'grk_top'" \
	  "verilog_design2_top: 'grk_top'" \
	  "liberty_files: $(EQ_LIBERTY)" \
	  "mode: replace" \
	  "coarse_cells: true" \
	  "golden_x: dont_care" \
	  "clock: ['clk', 'axi_aclk', 'tck']" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_SYNTHESIS_BUDGET)" \
	  > $(EQ_SYNTHESIS)/job.yaml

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

# The proof of synthesis runs beside the two proofs of the layout.
	@( $(call eq_run,$(EQ_SYNTHESIS),synthesis) ) > $(EQ_SYNTHESIS).out 2>&1 & synthesis=$$!; \
	( $(call eq_run,$(EQ_DIR)/synth,synth) ) && ( $(call eq_run,$(EQ_DIR)/layout,layout) ); status=$$?; \
	wait $$synthesis || status=1; cat $(EQ_SYNTHESIS).out; exit $$status

# ----------------------------------------------------------------------------
# Gating step
# ----------------------------------------------------------------------------

# Each part of the gated text is proved against its module of the RTL: the
# top with the MAC array as a box on both sides, and the lane and solution
# stage that the array holds. The new gates are read as the kit's latch-based
# cells, not as enables.
EQ_GATING     := $(EQ_DIR)/gating
EQ_GATING_ALL := top lane finish

EQ_GATING_MODULE_top    := grk_top
EQ_GATING_MODULE_lane   := grk_mac_lane
EQ_GATING_MODULE_finish := grk_mac_finish

EQ_GATING_TEXT_top    := $(SYNTH_DIR)/gated_top.v
EQ_GATING_TEXT_lane   := $(SYNTH_DIR)/gated_grk_mac_lane.v
EQ_GATING_TEXT_finish := $(SYNTH_DIR)/gated_grk_mac_finish.v

EQ_GATING_BOXES_top := --blackbox grk_mac_array

EQ_GATING_CLOCKS_top    := ['clk', 'axi_aclk', 'tck']
EQ_GATING_CLOCKS_lane   := ['clk']
EQ_GATING_CLOCKS_finish := ['clk']

EQ_GATING_RULE_top    := off
EQ_GATING_RULE_lane   := on
EQ_GATING_RULE_finish := on

# The reference is the RTL module with slang's names for array bits, which
# are those of the gated text. eqcheck reads neither behavioural text nor x
# in a candidate, so Yosys lowers the text to gate cells with its x constants
# tied to 0 (tied to 1, they prove as well). wreduce strips the sign
# extension that slang gives the operands of a product. Without it, 13 upper
# bits of one product of the pulse builder were still undecided after 10
# minutes.
define eq_gating_inputs
	mkdir -p $(EQ_GATING)/$(1)/in
	$(GATESYN) ref --top $(EQ_GATING_MODULE_$(1)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --names slang \
	  $(EQ_GATING_BOXES_$(1)) -o $(EQ_GATING)/$(1)/in/ref.v -f $(abspath $(RTL_LIST)) > $(EQ_GATING)/$(1)/ref.log 2>&1
	$(YOSYS) -q -l $(EQ_GATING)/$(1)/lower.log -p "$(foreach lib,$(SLOW_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $(EQ_GATING)/$(1)/in/ref.v.boxes $(EQ_GATING_TEXT_$(1)); \
	  hierarchy -check -top $(EQ_GATING_MODULE_$(1)); proc; memory_collect; memory_map; \
	  opt_expr -mux_undef; wreduce; techmap; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(EQ_GATING)/$(1)/in/gated.v" > /dev/null 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/gated.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(EQ_GATING_MODULE_$(1))'" \
	  "verilog_design2_top: '$(EQ_GATING_MODULE_$(1))'" \
	  "liberty_files: $(EQ_LIBERTY)" \
	  "mode: replace" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: $(EQ_GATING_CLOCKS_$(1))" \
	  "control_rule: $(EQ_GATING_RULE_$(1))" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_GATING_BUDGET)" \
	  > $(EQ_GATING)/$(1)/job.yaml

endef

# The parts must make up the gated text that synthesis read. Their proofs run
# side by side.
equivalence-gating:
	rm -rf $(EQ_GATING)
	mkdir -p $(EQ_GATING)
	date +%s > $(EQ_DIR)/start
	@cat $(foreach part,$(EQ_GATING_ALL),$(EQ_GATING_TEXT_$(part))) | cmp -s - $(GATED_RTL) || \
	  { echo "eqcheck: $(GATED_RTL) is not made of the gated parts"; exit 1; }
	$(foreach part,$(EQ_GATING_ALL),$(call eq_gating_inputs,$(part)))
	@for part in $(EQ_GATING_ALL); do \
	  ( $(call eq_run,$(EQ_GATING)/$$part,gating $$part) ) > $(EQ_GATING)/$$part.out 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(foreach part,$(EQ_GATING_ALL),$(EQ_GATING)/$(part).out); exit $$status
