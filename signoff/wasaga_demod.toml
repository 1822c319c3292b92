# ----------------------------------------------------------------------------
# wasaga_demod.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/wasaga_demod.limits.toml"
design  = "design.json"

# clk_cfg is divided from clk_core by the chip's clock generator
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/wasaga_demod/1_synth/wasaga_demod.v"
def   = "build/wasaga_demod/final/wasaga_demod.def"
gds   = "build/wasaga_demod/final/wasaga_demod.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name   = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

# Scan ports are held in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Shift mode at 200 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros and their simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
