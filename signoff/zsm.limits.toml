kind = "block"
kit = "ihp-sg13g2"
cells = 210000                      # twice the estimate of 105,000 cells

[limits]
ir_drop_pct = 2.5                   # per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.692                   # 130 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                    # 50 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["ant*"]                     # antenna streams, DFE abutted on the west edge
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["trace_*"]                  # trace stream, east edge, DMA across the die
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
load_ff = 20

[[timing.port]]
name = ["apb_*"]                    # APB, north edge, on pclk
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]                        # every port in every mode
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_fft_busy_pct"       # workload run, four channels at decimation 8
min = 94.0

[[goal]]
figure = "bench_frames_dropped"
max = 0

[[goal]]
figure = "die_area_um2"             # outline at 62% starting utilization, fixed at the rtl freeze
max = 6550000
