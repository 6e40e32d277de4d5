kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the 31,000-cell estimate: a ceiling, not a target

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.68            # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = "codec_bclk"
modes = ["func"]
period_ns = 244.14
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = "link_bclk"
modes = ["func"]
period_ns = 244.14
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = "host_bclk"
modes = ["func"]
period_ns = 244.14
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = "codec_fsync"
modes = ["func"]
input_ns = [0.0, 110.0]
[[timing.port]]
name = "codec_sdin"
modes = ["func"]
input_ns = [0.0, 110.0]
[[timing.port]]
name = "link_fsync"
modes = ["func"]
input_ns = [0.0, 122.0]
[[timing.port]]
name = "link_sdin"
modes = ["func"]
input_ns = [0.0, 122.0]
[[timing.port]]
name = "host_fsync"
modes = ["func"]
input_ns = [0.0, 98.0]
[[timing.port]]
name = "host_sdin"
modes = ["func"]
input_ns = [0.0, 98.0]
[[timing.port]]
name = "host_sdout"
modes = ["func"]
output_ns = [0.0, 98.0]
[[timing.port]]
name = "host_mic_sdout"
modes = ["func"]
output_ns = [0.0, 98.0]
[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 20.0]
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 20.0]
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 25.0]
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# THROUGHPUT
[[goal]]
figure = "bench_latency_cycles"
max = 1024
[[goal]]
figure = "bench_block_cycles"
max = 14400

# OUTLINE
# Fixed at RTL freeze: core 2,050.56 x 1,576.26 um at 53% starting utilization and 1.3:1, and
# 362.88 um on each side for the pad ring and seal ring.
[[goal]]
figure = "die_area_um2"
max = 6391200
