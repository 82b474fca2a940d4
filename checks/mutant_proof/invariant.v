// Invariants of the original partition

// The pull slot is the center slot of the last word, 1, 4 or 6 at six lanes, or 0 with the pull off
module pull_slot_invariant (
  input  wire [2:0] pull_slot,
  input  wire       pull_enable,
  output wire       holds
);

  assign holds = pull_slot == 3'd1 || pull_slot == 3'd4 || pull_slot == 3'd6 || (pull_slot == 3'd0 && !pull_enable);

endmodule

// A claim that is false, since the pull slot starts at 0 and is 6 in a word without a center tap
module pull_slot_false_invariant (
  input  wire [2:0] pull_slot,
  input  wire       pull_enable,
  output wire       holds
);

  assign holds = pull_slot == 3'd1 || pull_slot == 3'd4;

endmodule
