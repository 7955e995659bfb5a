include = "signoff/atemoya_sfa.limits.toml"
design = "$stepping_a1/design.json"
# doubles every tool's time-out, since the flat layout keeps the rtl and equiv proofs long
patience = 2

# stepping A's folder as make builds it, and stepping A1's
[vars]
stepping_a = "build/flow"
stepping_a1 = "build/stepping_a1"

# the start of the equivalence is the patched RTL's synthesized netlist
[files]
synth = "$stepping_a1/1_synth.v"
def = "$stepping_a1/6_final.def"
gds = "$stepping_a1/6_final.gds"

# stepping A's constraints
[[mode]]
name = "func"
sdc = ["flow/atemoya_sfa.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/atemoya_sfa_shift.sdc"]

# A metal-only change: every cell of stepping A, fill included, stays where it is, and only the
# clock sinks that the new registers add differ in the tree.
[frozen]
start = "$stepping_a/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
except = ["spare_*_dfrtp_1_*"]
reason = "stepping A1 is a metal-only change on stepping A's spare cells; the spare flops that take the new registers are added clock sinks"

# no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the flow's copies of the LEF give every input a gate area for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$stepping_a/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$stepping_a/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# clocks, resets and test pins come from the chip's own buffers
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
input_ns = [0.3, 5.0]

# scan outputs in functional mode: half a period on their clock, as the constraints give
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10.0

[[timing.macro_pin]]
name = [
  "u_bank_array.u_bank_*.u_macro/addr0*",
  "u_bank_array.u_bank_*.u_macro/addr1*",
  "u_bank_array.u_bank_*.u_macro/wmask0*",
  "u_queue_table.u_word*.u_macro/addr0*",
  "u_queue_table.u_word*.u_macro/addr1*",
  "u_queue_table.u_word*.u_macro/wmask0*",
]
reason = "the SRAM Liberty limits these pins to 0.04 ns, which is the end of its characterized range and which no cell meets; each pin is driven from a register or buffer at the pin and held to the limit of the constraints"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]",
  "ahb_hwdata[18]",
  "ahb_hwdata[19]",
  "ahb_hwdata[20]",
  "ahb_hwdata[21]",
  "ahb_hwdata[22]",
  "ahb_hwdata[23]",
  "ahb_hwdata[24]",
  "ahb_hwdata[25]",
  "ahb_hwdata[26]",
  "ahb_hwdata[27]",
  "ahb_hwdata[28]",
  "ahb_hwdata[29]",
  "ahb_hwdata[30]",
  "ahb_hwdata[31]",
  "fec_tuser[22]",
  "fec_tuser[23]",
]
reason = "reserved fec_tuser bits, AHB write data above bit 17 (the widest register has 18 bits), and htrans bit 0, which tells SEQ from NONSEQ; the slave treats both alike"

# clock-domain crossings of the register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.state[2]", "u_regs.state[2]", "u_regs.hs_busy", "u_regs.hs_ready", "u_regs.irq"]
reason = "request, acknowledge, busy, ready and interrupt of the handshake, each through a two-flop sfa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hs_write", "u_ahb_slave.hs_addr", "u_ahb_slave.hs_wdata"]
to = ["u_regs.write", "u_regs.word", "u_regs.wdata"]
reason = "held stable from the request until the acknowledge; taken on the edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hs_rdata", "u_regs.hs_error"]
to = ["u_ahb_slave.ahb_hrdata", "u_ahb_slave.state"]
reason = "held stable until the next request; taken while the synchronized acknowledge is high"

# resets, released through sfa_reset_sync; shift mode bypasses the synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_sym_n"]
to = ["u_sym_reset_sync.first_stage", "u_sym_reset_sync.second_stage"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fab_n"]
to = ["u_fab_reset_sync.first_stage", "u_fab_reset_sync.second_stage"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer"

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement into 16 chains; the scan ports stand in the RTL with their outputs tied low"
