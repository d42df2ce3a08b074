# Demodulator partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# Planned size: twice the corrected estimate of 57,000 cells (FINGERS = 3)
cells = 114000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.4771
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
