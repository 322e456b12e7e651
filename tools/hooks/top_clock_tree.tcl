# the layout tool's own tree builder for the top, on the trunk's and the branches' nets; no tree
# waits for a later one
clock_tree_synthesis -clk_nets $::clock_nets -max_skew $::clock(max_skew) -apply_ndr none -no_tree_balance
