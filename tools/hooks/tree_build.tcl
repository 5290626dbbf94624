# Clock tree build

# The four group muxes all pass clk in function mode, so the tree builder
# balances the groups as one clock behind them. The skew limit, an option of
# the router's own tree builder, holds the port registers to one arrival and
# keeps useful skew small.
clock_tree_synthesis -max_skew 40
