# hist_engine power over the whole workload run, which must not rise above
# route-13's 59.906 mW (make power-whole)
include = "signoff/hist_engine.common.toml"
name = "hist_engine_whole"

# the kit's main rules, as a release of this size runs them; the extra rules
# run in signoff/hist_engine_extra.toml
[decks]
extra_rules = false

[[goal]]
figure = "power_mw"
max = 59.906
