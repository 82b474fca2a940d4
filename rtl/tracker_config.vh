// Build-time lane count

`ifndef TRACKER_LANES
`define TRACKER_LANES 6
`endif
