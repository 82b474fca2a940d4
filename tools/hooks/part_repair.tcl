# Partition repair and clock tree settings of laypnr

# Pad only the ends that miss the hold margin. By default laypnr's hold repair also pads ends that meet it
# narrowly, which left most repaired ends of the partition 20 to 40 ps over the margin at the fast corner.
set ::hold_repair_options {-hold_missed_only}

# Build the clock latency that the clock tree stage asks of the capture registers as skew of the tree. Without
# this option laypnr keeps such a latency and times the pins as ideal clocks.
set ::clock_tree_options {-latency_as_skew}
