# Partition repair settings of laypnr

# Pad only the ends that miss the hold margin. By default laypnr's hold repair also pads ends that meet it
# narrowly, which left most repaired ends of the partition 20 to 40 ps over the margin at the fast corner.
set ::hold_repair_options {-hold_missed_only}
