# ECO repair settings of laypnr

# Let setup repair rebuild the added logic, which synthesis shaped for an estimate of wires that the ECO's
# places did not give, and price period above area (ECO_AREA_PER_PERIOD, percent of area for 1% of period).
# Leave the clock tree alone, which the finish of setup repair changes for a near miss, and move no placed
# cell, which both repairs else do along late paths.
set_opt_config -effort high -keep_cones 0 -area_per_period $::env(ECO1_AREA_PER_PERIOD)
set ::eco_setup_options {-skip_last_gasp -skip_cell_moves -skip_placing_again}
set ::eco_hold_options {-skip_cell_moves -skip_placing_again}
