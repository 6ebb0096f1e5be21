# ----------------------------------------------------------------------------
# grk_ports.sdc
# Port budgets by interface
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, once the tree is
# built, through the sign-off helper's reference pin.
source /opt/signoff/sdc.tcl

set core     [at_mean_arrival clk]
set register [at_mean_arrival axi_aclk]
set tap      [at_mean_arrival tck]

# ============================================================================
# Despreads
# ============================================================================

set despread_inputs  [get_ports -filter "direction == input"  dsp_*]
set despread_outputs [get_ports -filter "direction == output" dsp_*]

set_input_delay  {*}$core -max 2.9 $despread_inputs
set_input_delay  {*}$core -min 0.0 $despread_inputs
set_output_delay {*}$core -max 2.9 $despread_outputs
set_output_delay {*}$core -min 0.0 $despread_outputs

# ============================================================================
# Path records
# ============================================================================

set record_inputs  [get_ports -filter "direction == input"  path_*]
set record_outputs [get_ports -filter "direction == output" path_*]

set_input_delay  {*}$core -max 3.9 $record_inputs
set_input_delay  {*}$core -min 0.0 $record_inputs
set_output_delay {*}$core -max 3.9 $record_outputs
set_output_delay {*}$core -min 0.0 $record_outputs

# ============================================================================
# Weights
# ============================================================================

set weight_inputs  [get_ports -filter "direction == input"  wgt_*]
set weight_outputs [get_ports -filter "direction == output" wgt_*]

set_input_delay  {*}$core -max 2.5 $weight_inputs
set_input_delay  {*}$core -min 0.0 $weight_inputs
set_output_delay {*}$core -max 2.5 $weight_outputs
set_output_delay {*}$core -min 0.0 $weight_outputs

# ============================================================================
# Register port
# ============================================================================

set register_inputs  [get_ports -filter "direction == input"  {s_axi_* axi_aresetn}]
set register_outputs [get_ports -filter "direction == output" s_axi_*]

set_input_delay  {*}$register -max 6.4 $register_inputs
set_input_delay  {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 6.4 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# ============================================================================
# TAP
# ============================================================================

set tap_inputs [get_ports {tms tdi trst_n}]

set_input_delay  {*}$tap -max 20.0 $tap_inputs
set_input_delay  {*}$tap -min 0.0  $tap_inputs
set_output_delay {*}$tap -max 20.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0  [get_ports tdo]
