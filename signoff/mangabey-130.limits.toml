kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

# Signal and clock wires stay on Metal1 to Metal5 by the specification. The routing check's top_layer also
# counts ports, and the chip's signal ports are its bond pads on TopMetal2, so the signal layers are judged
# by the project's own routing-layer check instead.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# 130 MHz speed grade of the same die: core clock 7.69 ns, forwarded output clock core/2;
# event input, ring, scan shift, budgets, outline and every other limit as in the 117.5 MHz grade
# core clock, event input, ring and forwarded output clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "evt_in_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "evt_out_clk"
modes = ["func"]
period_ns = 15.38
uncertainty_ns = [0.05, 0.255]

# scan shift at 25 MHz on the core clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.255]

# event input on evt_in_clk
[[timing.port]]
name = "evt_in_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "evt_in_frame"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# event output on evt_out_clk, into 10 pF
[[timing.port]]
name = "evt_out_data*"
modes = ["func"]
output_ns = [-1.0, 7.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "evt_out_frame"
modes = ["func"]
output_ns = [-1.0, 7.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "evt_out_clk"
modes = ["func"]
load_ff = 10000

# ring on ring_clk
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "ring_update"
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 50.0]
against = "pin"

# sustained workload, one event per 128 core cycles (1.016 M events/s at 7.69 ns)
[[goal]]
figure = "bench_cycles_per_event"
max = 128

# outline fixed at RTL freeze: a 1,905.12 um core at 52% starting utilization inside a 2,630.88 um die
[[goal]]
figure = "die_area_um2"
max = 6921600
