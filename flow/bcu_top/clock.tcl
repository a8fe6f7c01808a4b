# clk from its pin at the middle of the north edge to the tiles' clk pins and to the
# flops and lockup latches of the bands and the west block, reg_clk from the west edge.
# Each tile is a sink whose own insertion delay comes from its Liberty view, so the
# top's flops are balanced against the tiles' registers.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
