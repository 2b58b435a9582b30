# Despina-EC, block despina_ec: the limits of the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
# register-port handshake and asynchronous reset inputs, one core period
max_delay_ns = 0.943

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift, both clocks from the tester at 100 MHz
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# token input from the adjacent quantizer, west edge
[[timing.port]]
name = "s_tok_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# bitstream output to the stream writer across the core, east edge
[[timing.port]]
name = "m_bs_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register port on cfg_clk, north edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

# clocks, resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0

# pass 1 at one token every two cycles
[[goal]]
figure = "pass1_rate"
value = "bench_pass1_cycles / bench_pass1_tokens"
max = 2.0

# search of all 1,584 nodes at K = 11: three cycles a node, 4,752, and the pipeline fill
[[goal]]
figure = "bench_search_cycles"
max = 4800

# update decision written within 32 cycles of its count read
[[goal]]
figure = "bench_decision_latency"
max = 32

# header and pass 2 at one bin every two cycles
[[goal]]
figure = "pass2_rate"
value = "bench_pass2_cycles / bench_pass2_bins"
max = 2.0

# outline fixed at RTL freeze: die 182.358 x 194.400 um, core at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35451
