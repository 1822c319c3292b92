# ----------------------------------------------------------------------------
# wasaga_demod.common.toml
# Sign-off settings shared by the base and its ECOs
# ----------------------------------------------------------------------------

# The timing audit of the slow corner ran past the 60-minute time-out of
# patience 3 in a whole run from an empty build (run 010)
patience = 6

# clk_cfg is divided from clk_core by the chip's clock generator
related_clocks = [["clk_core", "clk_cfg"]]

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

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

# The eight lag weights are positive and sum to 2^14, and each phase
# difference is at least -2^17, so the weighted sum never falls below -2^31
# and the rounded frequency never below -32768.
[[coverage.exclude]]
module = "freq_estimator"
text   = ["if (freq_rounded[16] && !freq_rounded[15]) begin"]
reason = "negative saturation needs a weighted sum below -2^31, which the weights and the 18-bit differences cannot reach"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Responses are OKAY (00) or SLVERR (10), never EXOKAY or DECERR
[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low bit is 0"

# Registers are word-aligned and their fields fit in the low 16 bits
[[allow]]
what   = "unread_input"
names  = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]",
          "cfg_wstrb[2]", "cfg_wstrb[3]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are 32-bit words at word-aligned addresses, and every writable field lies in bits 15 to 0, so the two low address bits and the upper data half and its strobes are not used"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_sync_core.first_stage"]
modes  = ["func"]
reason = "three-stage synchronizer of rst_core_n in clk_core, which also delays assertion to a clock edge; its second stage also closes the handshake outputs one edge before the logic resets, so the entry names no stage count"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_sync_cfg.first_stage"]
modes  = ["func"]
reason = "three-stage synchronizer of rst_cfg_n in clk_cfg, which also delays assertion to a clock edge; its second stage also closes the handshake outputs one edge before the logic resets, so the entry names no stage count"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_sync_fab.first_stage"]
modes  = ["func"]
reason = "three-stage synchronizer of rst_fab_n in clk_fab, which also delays assertion to a clock edge; its second stage also closes the handshake outputs one edge before the logic resets, so the entry names no stage count"

# In test mode each synchronizer passes its pin straight to the domain's
# reset, so that the tester controls it. The functional mode holds
# scan_mode at 0, but the search follows the core and fabric pins through
# the gates that synthesis made of those two bypasses. It finds the
# configuration bypass closed. The gates get made-up names in synthesis, so
# each entry lists the registers behind its own bypass, by unit, and a path
# from the pin to any other register stays unlisted.
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_ingress.*", "u_corr.*", "u_timing.*", "u_freq.*", "u_farrow.*", "u_track.*",
          "u_egress.*", "u_cfg.lost_status"]
modes  = ["func"]
reason = "rst_core_n reaches the core units and STATUS.symbol_lost only through the scan_mode bypass of u_sync_core, which the functional mode holds at 0, so that logic sees the pin only through the three-stage synchronizer; in test mode the tester drives the reset directly"

[[crossing]]
scheme = "other"
from   = ["rst_fab_n"]
to     = ["u_fab.*"]
modes  = ["func"]
reason = "rst_fab_n reaches u_fab only through the scan_mode bypass of u_sync_fab, which the functional mode holds at 0, so that logic sees the pin only through the three-stage synchronizer; in test mode the tester drives the reset directly"

# ----------------------------------------------------------------------------
# Registers that synthesis merged or moved
# ----------------------------------------------------------------------------

# The queue's order matrix holds each pair of records twice, once inverted,
# and synthesis keeps one half; the job registers and the issue carrier are
# shared with the carrier lists. Equivalence checking proves the netlist
# equal to the RTL with registers free.
[[retimed]]
registers = ["u_ingress.u_queue.*", "u_ingress.u_carriers.estimating", "u_ingress.issue_carrier", "u_ingress.select"]
reason    = "synthesis joins the complementary halves of the queue's order matrix and shares the job and issue registers with the carrier lists; the flow's equivalence check proves the netlist equal to the RTL with registers free"
