include = "signoff/quailfinch_md.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "build/synth/quailfinch_md.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in layout between scan_in and the scan_out gates"

[[allow]]
what = "unread_input"
names = ["src_header[21]", "src_header[22]", "src_header[23]", "src_header[24]", "src_header[25]", "src_header[26]", "src_header[27]", "src_header[28]", "src_header[29]", "src_header[30]", "src_header[31]"]
reason = "reserved header bits, which the interface document says are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.ack_level", "u_register_port.busy_level", "u_register_port.req_level"]
reason = "request, acknowledge and busy levels of the four-phase register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_addr", "u_register_port.held_we", "u_register_port.held_wdata"]
to = ["u_register_port.acc_addr", "u_register_port.acc_we", "u_register_port.acc_wdata"]
reason = "request fields held in reg_clk flops until the synchronized request level returns; clk copies them when it sees the level"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_rdata"]
to = ["u_register_port.reg_rdata"]
reason = "read data held in clk flops until the synchronized acknowledge returns; reg_clk loads it when it sees the acknowledge"

[[retimed]]
registers = ["u_node_sums.*"]
reason = "synthesis drops the node sums' constant bits (bit 0 of every SATD and the unused top bits), so the remaining bits pair under shifted names; the equivalence check proves the netlist equal to the RTL"

# the review cases of doc/design_review.rst, each planted as the plan first had it
[[fault]]
patch = "tests/faults/tile_left_ignored.patch"
fails = "bench:run/test=tiles,seed=10"

[[fault]]
patch = "tests/faults/framing_no_hold.patch"
fails = "bench:run/test=framing,seed=9"

[[fault]]
patch = "tests/faults/register_fields_reset.patch"
fails = "bench:run/test=reset_transfer,seed=8"

[[fault]]
patch = "tests/faults/busy_level_ignored.patch"
fails = "bench:run/test=slow_clock,seed=12,clk_period_ns=10"

[[fault]]
patch = "tests/faults/read_history_short.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch = "tests/faults/served_level_reset.patch"
fails = "bench:run/test=reset_transfer,seed=8"
