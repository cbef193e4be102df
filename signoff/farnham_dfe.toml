# ----------------------------------------------------------------------------
# farnham_dfe.toml  Sign-off configuration of the farnham_dfe block
# ----------------------------------------------------------------------------

include  = ["signoff/farnham_dfe.limits.toml", "signoff/farnham_dfe.common.toml"]
design   = "design.json"
patience = 3                         # flat, about 120,000 cells

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[vars]
build = "build/flow/farnham_dfe"

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"
