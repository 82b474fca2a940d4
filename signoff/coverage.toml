# Coverage exclusions of the tracker RTL

[[coverage.exclude]]
module = "tap_updater"
text = ["op <= issue_last ? 1'b0 : op + 1'b1;"]
reason = "At the default LANES of 6 a lane word covers one master word, so OPS is 1, op never leaves 0 and issue_last is always true. The other arm serves LANES 9, where a lane word covers two master words."

[[coverage.exclude]]
module = "tap_updater"
text = ["end else if (shifted < -13'sd2048) begin"]
reason = "A 20-bit master tap is at least -524288, which rounds to -2048 after the shift by 8, so the lower clamp of tap_round is never taken for any input."
