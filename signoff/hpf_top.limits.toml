# Barramundi-HPF top (hpf_top): limits from the specification.
kind = "block"
kit = "asap7"
cells = 30000                    # ceiling: twice the top's own estimate of 15,000 cells

[limits]
ir_drop_pct = 1.0                # the top's share of 2.4% (3% at 1.25 times the load), bumps to lane pins; the lane takes 1.4%

[routing]
top_layer = "M7"                 # signals to M7
top_supply_layer = "M9"          # M8 and M9 for power

[power]
macro_mw.fakeram7_2048x39 = 3.0  # every-cycle access figure for IR analysis

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                # 1.1 GHz core clock
uncertainty_ns = [0.008, 0.0273] # hold 8 ps; setup 3% of the period

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.818                # 550 MHz AHB-Lite fabric clock
uncertainty_ns = [0.008, 0.0545]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 2.0                  # 500 MHz test clock, divided by five
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift", "capture"]
period_ns = 10.0                 # five 100 MHz shift phases, 2 ns apart
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.59]           # ingress stream: 590 ps in and out
output_ns = [0.0, 0.59]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.41]           # candidate stream: 410 ps
output_ns = [0.0, 0.41]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0.0, 40.0]          # AHB-Lite: 40% of the fabric period
output_pct = [0.0, 40.0]

[[goal]]
figure = "bench_bytes_per_kcycle"
min = 22728                      # 200 Gb/s at 1.1 GHz is 22.73 bytes a cycle, on random 128-byte segments
