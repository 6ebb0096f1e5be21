# ----------------------------------------------------------------------------
# grk_scan_ports.sdc
# Scan port budgets against the core clock
# ----------------------------------------------------------------------------

# The budgets count from the mean arrival of clk taken for the other ports.
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core -max 20.0 $scan_inputs
set_input_delay  {*}$core -min 0.0  $scan_inputs
set_output_delay {*}$core -max 20.0 $scan_outputs
set_output_delay {*}$core -min 0.0  $scan_outputs
