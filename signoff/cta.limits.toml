kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # twice the planned 31,000 instances

[limits]
ir_drop_pct = 1.6                 # 2% at 1.25 times peak power, held at peak power

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # grid on Metal5 and TopMetal1, TopMetal2 is the chip's

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27                  # 137.5 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.22]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0                  # APB, asynchronous to clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                  # scan shift at 25 MHz, both clocks
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]            # map_ready, same budget as its bus
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 3.3]             # trk_ready, same budget as its bus
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]            # the APB bridge sits across the DSP
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "alert_*"
modes = ["func"]
output_ns = [0.0, 3.6]            # to the distant safety controller
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# GOALS

[[goal]]
figure = "bench_track_cycles"     # longest tracking of one map in the workload run
max = 32768

[[goal]]
figure = "bench_ingress_stall_cycles"   # map_valid high and map_ready low in the workload run
max = 0

[[goal]]
figure = "macro_area_um2"         # all 12 SRAMs at their planned sizes
min = 782000

[[goal]]
figure = "die_area_um2"           # the 53% outline at RTL freeze: 2,817.60 x 1,421.28 um
max = 4004600
