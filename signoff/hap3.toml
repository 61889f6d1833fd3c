include = "signoff/hap3.limits.toml"
design = "designs/hap3.json"

# Release 3.0 is the 2.1 design with clk_core at 98.304 MHz, laid out on the
# 2.1 flow, and runs the 1.2 bench unchanged. Its gate-level workload run is
# as long as that of 2.1, so every time-out is raised by half as there.
patience = 1.5

[limits]
# The specification plans about 38,000 cells, so synthesis is held to 1.5 times that.
size_ratio = 0.75

[files]
synth = "build/hap3/synth.v"
def = "build/hap3_layout/final.def"
gds = "build/hap3_layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hap3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hap3_shift.sdc"]

# MEMORIES
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/hap/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"   # run-time copy with antenna gate areas on the inputs

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM view limits slew on its address and mask pins to 0.04 ns, which no cell of the library can drive. Its setup and hold tables are flat in input slew, so the design-wide 0.75 ns limit of the constraints holds these pins."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_q", "u_regs.ack", "u_regs.engaged", "u_regs.core_up"]
reason = "The ring window's 4-phase handshake passes req, ack, engaged and core_up through two-flop synchronizers in the receiving clock."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_*", "u_regs.rdata_hold"]
reason = "The command, address, write data and read-return words are held stable while req or ack is high, and are loaded only once the synchronized req or ack has arrived."

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "The core reset asserts asynchronously and is released through a two-stage synchronizer on clk_core."

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
modes = ["func"]
reason = "The ring reset asserts asynchronously and is released through a two-stage synchronizer on ring_clk."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flip-flops are swapped for scan flip-flops after the floorplan and stitched into eight chains after global placement, so scan exists only in the layout."

# REGISTER BLOCK
# A clip and a clear in one cycle cannot be aimed at from the ports, since
# the clear follows the ring's request synchronizer, so the register block
# has a bench of its own that puts them in the same cycle. The bench leaves
# the block's scan_en and clip_window unconnected, so its module gate opens
# at every step of the handshake and whenever a clip may come.
[[extra_bench]]
top = "tb_regs_clip"
files = ["tb/unit/regs/tb_regs_clip.sv"]
plusargs = ["+test=clip_orders"]

# POWER
[power]
workload = "test=workload,cases=cases"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
