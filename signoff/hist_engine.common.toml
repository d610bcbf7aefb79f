# hist_engine sign-off, shared by the block's configuration and its whole-run power run:
# implementation paths and lists; the limits are the specification's
include = "signoff/hist_engine.limits.toml"
design = "design.json"
patience = 4

# clk_tdc is clk_core divided by two from one generator, rising edges aligned
related_clocks = [["clk_core", "clk_tdc"]]

[vars]
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
synth = "build/flow/1_synth.v"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"


# modes
[[mode]]
name = "func"
sdc = ["flow/hist_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hist_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after synthesis"

# scan shift: every data port is timed against scan_clk with a quarter of its period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [4.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["fifo.wptr[3]", "fifo.wptr_gray", "fifo.rptr[3]", "fifo.rptr_gray", "fifo.wreq", "fifo.wack", "fifo.rreq", "fifo.rack"]
reason = "Gray-coded FIFO pointers (the top bit is shared with the binary pointer) and the flush request and acknowledge of each side, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["fifo.storage"]
to = ["fifo.res_data"]
reason = "FIFO storage words are read into res_data only below the synchronised write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_tdc_n", "rst_rd_n"]
reason = "each raw reset enters only its own domain's two-flop reset synchroniser"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) at scan hops between clock domains"

# scan ports in functional mode: scan_en is 0, so these paths are idle, and the
# budget keeps them bounded against clk_core like any other port
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

# hand-off views: make views writes them, make -f flow/flow.mk views-update renews the committed copies
[[rebuilt]]
committed = "views/hist_engine.lef"
built = "build/views/hist_engine.lef"

[[rebuilt]]
committed = "views/hist_engine_*.lib"
built = "build/views/hist_engine_*.lib"

[[rebuilt]]
committed = "views/hist_engine.*.sdc"
built = "build/views/hist_engine.*.sdc"

[[rebuilt]]
committed = "views/hist_engine_pins.rst"
built = "build/views/hist_engine_pins.rst"
