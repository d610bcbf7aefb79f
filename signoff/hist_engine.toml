# hist_engine sign-off
include = "signoff/hist_engine.common.toml"

# the kit's main rules, as a release of this size runs them; the extra rules
# run in signoff/hist_engine_extra.toml
[decks]
extra_rules = false

# Power in use is judged on the workload's steady pass, where every clk_core
# cycle carries four updates and no drops: 3,110 to 11,980 ns of the run,
# 1,277 cycles inside the 1,282 (3,093.6 to 11,995.8 ns) in which all four
# lanes write a bank. About 72% of the whole run is scan with the link idle,
# which is not the block's load in use. The run is fixed while the testbench
# is locked, so the times are too.
[power]
from_ns = 3110.0
to_ns = 11980.0

# Release 1.3: at least 10% below route-13's total and 20% below its clock
# network in that window (route-13: 92.304 mW and 24.257 mW)
[[goal]]
figure = "power_mw"
max = 83.07

[[goal]]
figure = "clock_power_mw"
max = 19.40
