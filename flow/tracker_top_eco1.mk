# Rotation lock ECO settings (release 1.3)

ECO1 := build/tracker_top_eco1
ECO1_PATCH := eco/rotation_lock.patch
ECO1_SOURCE := $(ECO1)/source
# The ECO level's sign-off outputs and own checks
SIGNOFF_ECO1 := build/signoff/tracker_top_eco1
ECO1_CHECKS_OUT := build/checks_eco
# What the patch may change, copied from the frozen release
ECO1_COPIED := rtl tb model constraints design.json

# Kept nets of the changed RTL that the ECO joins to the old logic (flow/eco_lock_insert.tcl)
ECO1_TERMS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19,u_ahb.lock_read_data[$(bit)]) \
    u_ahb.id_read u_ahb.lock_ctrl_write u_tracker.update_idle

# Timing repair on the routed ECO, one corner a session, in this order (STEP:CORNER)
ECO1_STEPS := hold:fast setup:slow hold:fast hold:slow
ECO1_ROUNDS := 3
# The added load of the detector on the tracker's totals took 84 ps off the loop's path from the totals to delta
# (+96.8 to +12.6 ps at sign-off), which a 5 ps margin left as it was: 20 ps keeps the loop above the ECO level's
# target of +15 ps
ECO1_SETUP_MARGIN := 20
ECO1_HOLD_MARGIN := 5
