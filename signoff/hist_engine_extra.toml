# hist_engine DRC with the kit's extra rules as well as its main ones, on the
# same GDS as the block's configuration. A --release run of a block over
# 10,000 cells leaves the extra rules out, so they run here, without
# --release, and `make signoff` runs this configuration with --only drc.
include = "signoff/hist_engine.common.toml"
name = "hist_engine_extra"

[decks]
extra_rules = true
