# ===========================================================================
# ferret_iser.toml -- sign-off configuration of the flat block
# ===========================================================================

include = ["signoff/ferret_iser.limits.toml", "signoff/ferret_iser.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/ferret_iser.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"
