# CLOCK TREE SETTINGS
# The macros' clock pins leave the clock nets for the tree builder and join
# the register trees afterwards (pre_cts.tcl, post_cts.tcl); clock wires are
# estimated on M5.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# The gated nets are named, because the gates' clock pins are off the clock
# nets while the tree is built (pre_cts.tcl). CTS_ARGS replaces the
# variables above, so the buffer list is repeated. Leaf clusters of up to
# 30 sinks within 60 um take one buffer level off each tree; on the
# placement of run place_k the means fell by 8 to 18 ps against the tree
# builder's own choice (10 or 20 sinks within 50 um).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -clk_nets {clk_smp clk_half clk_qtr clk_apb clk_corr clk_solve}
