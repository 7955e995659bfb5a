kind = "block"
kit = "sky130hd"

# ceiling: twice the 81,000 placed cells planned
cells = 162000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
# static drop judged at the slow corner, as the other targets
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[timing]
max_delay_ns = 10.0
max_slew_ns = 1.5

# clocks
[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.04, 0.3]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.3]

# fec encoder, adjacent on the west
[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.3, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# timing unit, across the die
[[timing.port]]
name = "sf_strobe"
modes = ["func"]
input_ns = [0.3, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# fabric
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.3, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# pulse shaper, adjacent on the east
[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# sustained workload, lowest carrier over whole superframes
[[goal]]
figure = "bench_carrier_msym_per_s"
min = 200.0

# outline at the starting utilization of 55% (cells over the core less the macros): 3.796 mm2 of
# macros and 1.013 mm2 of cells at the first global placement give a core of 5.638 mm2, and the
# floorplan's 10 um margins a die of 3.023 x 1.899 mm
[[goal]]
figure = "die_area_um2"
max = 5742000

# die plan
[[goal]]
figure = "die_plan_area_um2"
value = "die_area_um2"
max = 7000000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.584
max = 1.616
