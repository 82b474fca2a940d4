# Top repair settings of laypnr

# Turn off laypnr's buffering of nets over and into the partitions against crosstalk. No sign-off limit
# asks for it, and it added over 12,000 buffers at the top's global route.
set_signoff_parts -noise_cures 0

# Pad only the ends that miss the hold margin, as in the partition
set ::hold_repair_options {-hold_missed_only}
