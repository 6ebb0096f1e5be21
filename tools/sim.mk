# ----------------------------------------------------------------------------
# sim.mk
# Reset, scan, MBIST, pivot-loop and lane-count simulations with Poppy
# ----------------------------------------------------------------------------

POPPY       ?= poppy
SIM_THREADS ?= 4
SIM_SEED    ?= 1
SIM_ODB     ?= $(ORFS_RESULTS)/3_place.odb
SIM_DIR     := build/dft/sim

CELL_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(CELL_DIR)/sg13g2_udp.v $(CELL_DIR)/sg13g2_stdcell.v
SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# Runs on a bad input: RESET_SIM_ARGS=+x_input=rst_n leaves that input
# unknown, and SCAN_BREAK="3 500" cuts the scan input of register 500 of
# chain 3.
RESET_SIM_ARGS ?=
SCAN_BREAK     ?=

.PHONY: reset-sim scan-sim mbist-sim pivot-sim lanes-sim

# ============================================================================
# Four-state reset simulation of the RTL
# ============================================================================

reset-sim:
	mkdir -p $(SIM_DIR)/reset
	$(PYTHON) -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
	  print("\n".join(["-DFUNCTIONAL"] + ["+incdir+" + folder for folder in (design.get("inc") or []) + ["tests/netlist"]] \
	  + "$(CELL_MODELS) $(SRAM_MODELS)".split() + design["files"] + ["tests/netlist/grk_reset_tb.sv"]))' \
	  > $(SIM_DIR)/reset/files.f
	@start=$$(date +%s); \
	$(POPPY) sim -f $(SIM_DIR)/reset/files.f --top grk_reset_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/reset/cache \
	  $(RESET_SIM_ARGS) > $(SIM_DIR)/reset/sim.log 2>&1; status=$$?; \
	grep -E "reset-sim|Error|error" $(SIM_DIR)/reset/sim.log | head -40; \
	grep -q "reset-sim: PASS" $(SIM_DIR)/reset/sim.log || status=1; \
	echo "reset-sim: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ============================================================================
# Scan shift simulation of the placed netlist
# ============================================================================

# Run on a bad input: SCAN_SIM_ARGS=+capture_strobe_ns=20 strobes scan_out
# 20 ns after the capture edge, under the five core periods of the multicycle.
SCAN_SIM_ARGS ?=

# The netlist and the chain definition come from one database, and the chain
# lengths from that definition.
# The bench reads the last register of each chain by its name in the definition,
# and takes from the netlist export which chain ends sit at SRAM read pins.
scan-sim:
	@test -f $(SIM_ODB) || { echo "scan-sim: $(SIM_ODB) is missing, run make place first"; exit 1; }
	mkdir -p $(SIM_DIR)/scan
	@start=$$(date +%s); \
	SIM_ODB=$(abspath $(SIM_ODB)) SIM_NETLIST=$(abspath $(SIM_DIR))/scan/grk_top.v \
	  SIM_CHAINS=$(abspath $(SIM_DIR))/scan/grk_scan_chains.def SIM_BREAK="$(SCAN_BREAK)" \
	  GRK_ROOT=$(CURDIR) $(LAYPNR) -exit -threads $(SIM_THREADS) $(CURDIR)/tools/sim_netlist.tcl \
	  > $(SIM_DIR)/scan/netlist.log 2>&1 \
	  || { tail -5 $(SIM_DIR)/scan/netlist.log; echo "scan-sim: netlist export failed"; exit 1; }; \
	lengths=$$(awk '/^ *- chain_/ { c = substr($$2, 7) } /\( IN SCD \)/ { n[c]++ } \
	  END { for (c = 0; c < 8; c++) printf "+chain%d=%d ", c, n[c] }' $(SIM_DIR)/scan/grk_scan_chains.def); \
	echo "scan-sim: $$lengths"; \
	printf '%s\n' -DFUNCTIONAL -nospecify +incdir+tests/netlist $(CELL_MODELS) $(SRAM_MODELS) \
	  $(SIM_DIR)/scan/grk_top.v tests/netlist/grk_scan_tb.sv > $(SIM_DIR)/scan/files.f; \
	sed 's/^/scan-sim: SRAM read pin at the end of chain /' $(SIM_DIR)/scan/grk_scan_read_ends.txt; \
	awk 'FILENAME ~ /read_ends/ { read[$$1] = 1; next } \
	  /^ *- chain_/ { c = substr($$2, 7) } /\( IN / { last[c] = $$1 } \
	  END { print "module grk_scan_ends (output logic [7:0] last_q, output logic [7:0] read_end);"; \
	  for (c = 0; c < 8; c++) { name = last[c]; gsub(/\\/, "", name); \
	  printf "  assign last_q[%d] = grk_scan_tb.u_dut.\\%s .Q;\n", c, name; \
	  printf "  assign read_end[%d] = 1'"'"'b%d;\n", c, (c in read) } print "endmodule" }' \
	  $(SIM_DIR)/scan/grk_scan_read_ends.txt $(SIM_DIR)/scan/grk_scan_chains.def > $(SIM_DIR)/scan/grk_scan_ends.sv; \
	echo $(SIM_DIR)/scan/grk_scan_ends.sv >> $(SIM_DIR)/scan/files.f; \
	$(POPPY) sim -f $(SIM_DIR)/scan/files.f --top grk_scan_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/scan/cache \
	  $$lengths $(SCAN_SIM_ARGS) > $(SIM_DIR)/scan/sim.log 2>&1; status=$$?; \
	grep -E "scan-sim|Error|error" $(SIM_DIR)/scan/sim.log | head -40; \
	grep -q "scan-sim: PASS" $(SIM_DIR)/scan/sim.log || status=1; \
	echo "scan-sim: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ============================================================================
# MBIST and TAP simulation of the placed netlist
# ============================================================================

# Runs on a bad input: MBIST_FAULT="INSTANCE ADDRESS BIT [VALUE]" holds one
# bit of that macro's storage in the kit's SRAM model at VALUE (1 unless
# given), with the instance named as in the netlist below grk_top (for
# example u_mac_array.g_bank[2].u_bank.u_macro). MBIST_EXPECT is pass, or
# the name of the macro that must be reported failing (I0 to W1).
MBIST_FAULT  ?=
MBIST_EXPECT ?= pass

MBIST_SIM_ARGS := +mbist_expect=$(MBIST_EXPECT) \
                  $(if $(strip $(MBIST_FAULT)),'+mbist_fault=$(word 1,$(MBIST_FAULT))' \
                  +mbist_fault_address=$(word 2,$(MBIST_FAULT)) +mbist_fault_bit=$(word 3,$(MBIST_FAULT)) \
                  +mbist_fault_value=$(or $(word 4,$(MBIST_FAULT)),1))

# The netlist export also writes a chain definition and its list of chain
# ends at SRAM read pins, which this run ignores.
mbist-sim:
	@test -f $(SIM_ODB) || { echo "mbist-sim: $(SIM_ODB) is missing, run make place first"; exit 1; }
	mkdir -p $(SIM_DIR)/mbist
	@start=$$(date +%s); \
	SIM_ODB=$(abspath $(SIM_ODB)) SIM_NETLIST=$(abspath $(SIM_DIR))/mbist/grk_top.v \
	  SIM_CHAINS=$(abspath $(SIM_DIR))/mbist/grk_scan_chains.def SIM_BREAK= \
	  GRK_ROOT=$(CURDIR) $(LAYPNR) -exit -threads $(SIM_THREADS) $(CURDIR)/tools/sim_netlist.tcl \
	  > $(SIM_DIR)/mbist/netlist.log 2>&1 \
	  || { tail -5 $(SIM_DIR)/mbist/netlist.log; echo "mbist-sim: netlist export failed"; exit 1; }; \
	printf '%s\n' -DFUNCTIONAL -nospecify +incdir+tests/netlist $(CELL_MODELS) $(SRAM_MODELS) \
	  $(SIM_DIR)/mbist/grk_top.v tests/netlist/grk_mbist_tb.sv > $(SIM_DIR)/mbist/files.f; \
	$(POPPY) sim -f $(SIM_DIR)/mbist/files.f --top grk_mbist_tb --seed $(SIM_SEED) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/mbist/cache \
	  $(MBIST_SIM_ARGS) > $(SIM_DIR)/mbist/sim.log 2>&1; status=$$?; \
	grep -E "mbist-sim|Error|error" $(SIM_DIR)/mbist/sim.log | head -40; \
	grep -q "mbist-sim: PASS" $(SIM_DIR)/mbist/sim.log || status=1; \
	echo "mbist-sim: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ============================================================================
# Pivot loop of the RTL in the workload run
# ============================================================================

# The monitor is bound to the MAC array here only, because the sign-off
# bench also runs on flat netlists. Runs on a bad input: PIVOT_LIMIT=8.
# PIVOT_SIM_ARGS=+pivot_trace prints the events of every column.
PIVOT_LIMIT    ?= 10
PIVOT_TEST     ?= workload
PIVOT_SIM_ARGS ?=
SIGNOFF_TOML   ?= signoff/grk.toml

pivot-sim:
	mkdir -p $(SIM_DIR)/pivot
	$(PYTHON) -c 'import json, tomllib; design = json.load(open("$(DESIGN_JSON)")); \
	  signoff = tomllib.load(open("$(SIGNOFF_TOML)", "rb")); bench = design["bench"]; \
	  models = [path for macro in signoff["macro"] for path in macro["model"]]; \
	  files = list(dict.fromkeys(design["files"] + models + bench["files"] + ["tb/grk_pivot_monitor.sv"])); \
	  print("\n".join(["-DFUNCTIONAL"] + ["+incdir+" + folder for folder in (design.get("inc") or []) + (bench.get("inc") or [])] \
	  + "$(CELL_MODELS)".split() + files))' \
	  > $(SIM_DIR)/pivot/files.f
	@start=$$(date +%s); \
	$(POPPY) sim -f $(SIM_DIR)/pivot/files.f --top $$($(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])') \
	  --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/pivot/cache \
	  +test=$(PIVOT_TEST) +pivot_limit=$(PIVOT_LIMIT) $(PIVOT_SIM_ARGS) > $(SIM_DIR)/pivot/sim.log 2>&1; status=$$?; \
	grep -E "ERROR|Error|error" $(SIM_DIR)/pivot/sim.log | head -20; \
	grep -E "BENCH|pivot-loop: (PASS|FAIL|[0-9])" $(SIM_DIR)/pivot/sim.log; \
	grep -q "pivot-loop: PASS" $(SIM_DIR)/pivot/sim.log || status=1; \
	echo "pivot-sim: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ============================================================================
# MAC array phase cycles at each lane count
# ============================================================================

# The workload run of the bench with LANES rewritten in a build copy of the
# package, and the array and pivot-loop monitors bound. The pivot limit is
# raised so that a lane count that misses 10 cycles still reports its loop.
# Run on a bad input: LANES_LIST=5, which the lane counter cannot address.
LANES_LIST        ?= 2 3 4
LANES_PIVOT_LIMIT ?= 16

lanes-sim:
	@status=0; \
	for lanes in $(LANES_LIST); do \
	  dir=$(SIM_DIR)/lanes/$$lanes; mkdir -p $$dir; \
	  sed -E "s/(localparam int LANES +=) [0-9]+;/\1 $$lanes;/" rtl/grk_pkg.sv > $$dir/grk_pkg.sv; \
	  grep -Eq "localparam int LANES += $$lanes;" $$dir/grk_pkg.sv \
	    || { echo "lanes-sim: LANES not found in rtl/grk_pkg.sv"; exit 1; }; \
	  $(PYTHON) -c 'import json, sys, tomllib; design = json.load(open("$(DESIGN_JSON)")); \
	    signoff = tomllib.load(open("$(SIGNOFF_TOML)", "rb")); bench = design["bench"]; \
	    models = [path for macro in signoff["macro"] for path in macro["model"]]; \
	    files = list(dict.fromkeys(design["files"] + models + bench["files"] \
	    + ["tb/grk_mac_array_monitor.sv", "tb/grk_pivot_monitor.sv"])); \
	    files = [sys.argv[1] if path == "rtl/grk_pkg.sv" else path for path in files]; \
	    print("\n".join(["-DFUNCTIONAL"] + ["+incdir+" + folder for folder in (design.get("inc") or []) + (bench.get("inc") or [])] \
	    + "$(CELL_MODELS)".split() + files))' $$dir/grk_pkg.sv > $$dir/files.f; \
	  start=$$(date +%s); \
	  $(POPPY) sim -f $$dir/files.f --top $$($(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])') \
	    --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $$dir/cache \
	    +test=workload +pivot_limit=$(LANES_PIVOT_LIMIT) > $$dir/sim.log 2>&1; run=$$?; \
	  grep -E "ERROR|Error|error" $$dir/sim.log | head -10; \
	  grep -E "FIGURE|BENCH|array-cycles: .* update 1 |pivot-loop: (PASS|FAIL)" $$dir/sim.log; \
	  grep -q "BENCH PASS" $$dir/sim.log && grep -q "array-cycles: lanes $$lanes update 2 .* total" $$dir/sim.log || run=1; \
	  echo "lanes-sim: $$lanes lanes, exit $$run after $$(( $$(date +%s) - start )) s"; \
	  [ $$run -eq 0 ] || status=1; \
	done; \
	exit $$status
