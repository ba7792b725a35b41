# Options of laypnr's own commands, which the flow's scripts take from here

# laypnr's hold repair also pads ends that already meet the hold margin, to
# keep slack in hand. On the top's global routes that added 629 delay cells
# for one end that missed, on hops whose hold already met. -hold_missed_only
# pads only the ends under the margin.
set ::hold_repair_options {-hold_missed_only}
