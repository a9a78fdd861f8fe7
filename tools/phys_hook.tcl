# laypnr's hold repair also pads ends that meet the margin narrowly, which after the tree took
# about 2,000 delay cells a round at the routed stages; -hold_missed_only pads only the ends under it
set hold_repair_options {-hold_missed_only}
