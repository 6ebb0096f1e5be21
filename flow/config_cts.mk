# ----------------------------------------------------------------------------
# config_cts.mk
# Clock tree settings
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so clusters take eight
# sinks at most. A buffer spacing of 100 um, raised to the least that the
# tree builder takes (151 um), gave a tree of 37 levels and 2.96 ns of
# insertion delay; at 1,500 um the trunk is spaced by load and slew alone, in
# 11 levels.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 1500

# The tree builder's own options, such as a skew bound, come from the tool
# layer in CTS_TOOL_ARGS.
# The clusters of eight sinks are driven by the kit's 2x buffer or inverter.
# Left to choose, the tree builder drove them with 4x to 16x cells, and its
# leaves drew more than half of the clock network's power on the workload.
export CTS_SINK_BUFFERS = sg13g2_buf_2 sg13g2_inv_2

export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_buffer {$(CTS_SINK_BUFFERS)} \
                  $(CTS_TOOL_ARGS)

# Clock gates over 512 registers are copied before the tree is built.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_gates.tcl

# Sign-off times the slow corner with 1.12 times the extracted capacitance.
# A path of weak drivers on long wires lost 0.45 ns to it against the flow's
# nominal extraction, so setup repairs after the tree aim 0.4 ns above zero.
export SETUP_SLACK_MARGIN = 0.4

# Port budgets count from the built tree, so timing is repaired only after
# the constraints are read again in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
