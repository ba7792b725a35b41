# Options of laypnr's own commands, which the flow's scripts take from here

# laypnr's hold repair also pads ends that already meet the hold margin, to
# keep slack in hand. On the top's global routes that added 629 delay cells
# for one end that missed, on hops whose hold already met. -hold_missed_only
# pads only the ends under the margin.
set ::hold_repair_options {-hold_missed_only}

# laypnr's tree builder holds a tree back behind a later one where paths
# between them would need hold cells (CTS-0957). The top balances its spokes
# by hand, with pads, and with the input stream's station on a spoke of its
# own the builder held the register, hub and gated trees back by 141 to
# 185 ps, which put the cfg_clk registers 102 ps past their budget.
# -no_tree_balance leaves each tree as early as it can be.
set ::clock_tree_options {-no_tree_balance}
