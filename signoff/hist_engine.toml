# hist_engine sign-off
include = "signoff/hist_engine.common.toml"

# the kit's main rules, as a release of this size runs them; the extra rules
# run in signoff/hist_engine_extra.toml
[decks]
extra_rules = false

# Power in use is judged on the workload's steady pass, where every clk_core
# cycle carries four updates and nothing is dropped. The workload run prints
# the pass's first and last write edge as figures, so the window follows the
# clock period (3,093.552 to 11,995.760 ns at 6.944 ns, 1,282 cycles). About
# 72% of the whole run is scan with the link idle, which is not the block's
# load in use.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Release 1.3: at least 10% below route-13's total and 20% below its clock
# network in that window (route-13: 92.304 mW and 24.257 mW)
[[goal]]
figure = "power_mw"
max = 83.07

[[goal]]
figure = "clock_power_mw"
max = 19.40
