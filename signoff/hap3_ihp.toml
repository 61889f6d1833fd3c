include = "signoff/hap3_ihp.limits.toml"
design = "designs/hap3_ihp.json"

[limits]
# The specification plans about 53,000 cells on this kit, so synthesis is held to 1.5 times that.
size_ratio = 0.75

# The reference is synthesized only, so it has no layout or GDS to judge.
[files]
synth = "build/hap3_ihp/synth.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hap3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hap3_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
reason = "Scan flip-flops and chains are added by the layout, which the reference does not have, so its netlist has none."

# POWER
[power]
workload = "test=workload,cases=cases"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
