# Barramundi-HPF lane (hpf_lane), the replicated partition: limits from the specification.
kind = "block"
kit = "asap7"
cells = 52000                    # ceiling: twice the estimate of 26,000 cells

[limits]
ir_drop_pct = 1.4                # the lane's share of 2.4% (3% at 1.25 times the load); the top takes 1.0% from bumps to lane pins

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

[[goal]]
figure = "die_area_um2"
max = 33730                      # 53% utilization at 1.4:1 with the hold-buffer budget: core 214.70 x 153.36 um, die 216.86 x 155.52 um
