# ============================================================================
# sandbank_tr.toml
# Sign-off configuration of the sandbank_tr block
# ============================================================================

include = "signoff/sandbank_tr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sandbank_tr/base/1_2_yosys.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/scan_ports.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------------

# Without these the sdc check fails driver/*, load/* and the shift budgets.
# A project entry may not set 'against' (lock check), so shift.sdc times the
# lane pins from the mean arrival.

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["lane*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["pll_*"]
modes = ["shift"]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Both modes, on the clock of each chain; judged only once the chains are stitched
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.30]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["lane_path*u_rx*gray_q", "lane_path*u_rx*lap_q", "lane_reset*write_ready", "u_apb_regs*config_toggle", "u_apb_regs*snapshot_request", "u_apb_regs*snapshot_acknowledge"]
reason = "Gray write pointer of each lane (synthesis shares its top bit with the lap counter's low bit), writer reset of each lane, configuration toggle, snapshot request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["lane_path*u_rx*word_q"]
reason = "elastic buffer entries, read through the read mux only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs*image_*"]
reason = "configuration image, loaded into the core copy on a change of the synchronized configuration toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs*holding_*"]
reason = "status snapshot, held in the core and loaded on the APB side once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_apb_n", "rst_lane*_n"]
reason = "asynchronous reset pins, each into the reset synchronizer of every domain that observes it"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_core_n", "rst_apb_n", "rst_lane*_n"]
reason = "scan_mode bypasses the reset synchronizers, so the reset pins reach the level synchronizers directly"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

# The state register has seven codes and a synchronous reset to IDLE, and
# every transition names one of them, so code 7 is never entered.
[[coverage.exclude]]
module = "capture"
text   = ["default: state <= IDLE;"]
reason = "full case of a seven-state register that resets to IDLE; no transition leads to the unused code"

# Stage 0 pairs points n and n + 128, whose window weights T[n] and
# T[127-n] add up to 4,095, so half their sum or difference is at most
# 32 x sqrt(2) x 4,095 / 8 = 23,165 in magnitude. Every later stage halves a
# sum or difference and rotates by a twiddle of magnitude 2^15, so no point
# exceeds about 23,200 and neither component reaches the 16-bit limit.
[[coverage.exclude]]
module = "fft"
text   = ["if (!value[17] && value[16:15] != 2'b00)", "else if (value[17] && value[16:15] != 2'b11)"]
reason = "sat16 of the twiddle product: the window bounds every FFT point to about 23,200 in magnitude, below the 16-bit range"
