# ----------------------------------------------------------------------------
# wasaga_demod.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include  = ["signoff/wasaga_demod.limits.toml", "signoff/wasaga_demod.common.toml"]
design   = "design.json"

[files]
synth = "build/wasaga_demod/1_synth/wasaga_demod.v"
def   = "build/wasaga_demod/final/wasaga_demod.def"
gds   = "build/wasaga_demod/final/wasaga_demod.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed views must equal the ones that make views builds from
# this layout
[[rebuilt]]
committed = "views/wasaga_demod.lef"
built     = "build/wasaga_demod/views/wasaga_demod.lef"

[[rebuilt]]
committed = "views/wasaga_demod_ss_eol.lib"
built     = "build/wasaga_demod/views/wasaga_demod_ss_eol.lib"

[[rebuilt]]
committed = "views/wasaga_demod_ff.lib"
built     = "build/wasaga_demod/views/wasaga_demod_ff.lib"

[[rebuilt]]
committed = "views/wasaga_demod_*.sdc"
built     = "build/wasaga_demod/views/wasaga_demod_*.sdc"

[[rebuilt]]
committed = "views/wasaga_demod_grade.tcl"
built     = "build/wasaga_demod/views/wasaga_demod_grade.tcl"
