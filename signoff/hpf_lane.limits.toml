# Barramundi-HPF lane (hpf_lane), the replicated partition: limits from the specification.
kind = "block"
kit = "asap7"
cells = 52000                    # ceiling: twice the estimate of 26,000 cells

[limits]
ir_drop_pct = 2.4                # 3% at 1.25 times the load is 2.4% at 1.0 times (static drop is linear in current)

[routing]
top_layer = "M6"                 # lane routed on M1 to M6
top_supply_layer = "M6"          # M7 and above belong to the top

[power]
macro_mw.fakeram7_128x64 = 1.2   # every-cycle access figure for IR analysis
macro_mw.fakeram7_64x256 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                # 1.1 GHz core clock
uncertainty_ns = [0.008, 0.0273] # hold 8 ps; setup 3% of the period

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0                 # the lane's 100 MHz shift phase
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "bench_lane_latency_cycles"
max = 12                         # window issue to candidate record, without conflicts
