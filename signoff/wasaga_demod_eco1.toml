# ----------------------------------------------------------------------------
# wasaga_demod_eco1.toml
# Sign-off configuration of the symbol-loss ECO
# ----------------------------------------------------------------------------

include  = ["signoff/wasaga_demod.limits.toml", "signoff/wasaga_demod.common.toml"]
name     = "wasaga_demod-eco1"
design   = "build/wasaga_demod_eco1/src/design.json"

[files]
synth = "build/wasaga_demod_eco1/1_synth/wasaga_demod.v"
def   = "build/wasaga_demod_eco1/final/wasaga_demod.def"
gds   = "build/wasaga_demod_eco1/final/wasaga_demod.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Release 1.3 rebuilt from its own scripts. The change reconnects spare
# cells and routes the changed nets on M2 to M4, with cuts down to the cell
# pins on M1, so the layers above M4 are held.
[frozen]
start  = "build/wasaga_demod/final/wasaga_demod.def"
keep   = ["base_layers", "pins", "ports", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the spare cells of release 1.3, whose base layers are taped out"

# No cell is added, moved or removed
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------------
# Hand-off views of the change
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "eco/views/wasaga_demod.lef"
built     = "build/wasaga_demod_eco1/views/wasaga_demod.lef"

[[rebuilt]]
committed = "eco/views/wasaga_demod_ss_eol.lib"
built     = "build/wasaga_demod_eco1/views/wasaga_demod_ss_eol.lib"

[[rebuilt]]
committed = "eco/views/wasaga_demod_ff.lib"
built     = "build/wasaga_demod_eco1/views/wasaga_demod_ff.lib"

[[rebuilt]]
committed = "eco/views/wasaga_demod_*.sdc"
built     = "build/wasaga_demod_eco1/views/wasaga_demod_*.sdc"

[[rebuilt]]
committed = "eco/views/wasaga_demod_grade.tcl"
built     = "build/wasaga_demod_eco1/views/wasaga_demod_grade.tcl"
