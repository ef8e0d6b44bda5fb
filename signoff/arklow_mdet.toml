# Arklow-MDET sign-off, flat block
include = "signoff/arklow_mdet.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/arklow_mdet/synth.v"
odb = "build/arklow_mdet/final.odb"
gds = "build/arklow_mdet/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Committed hand-off views, which must equal the ones that the build writes from the
# final database (make views copies them into views/)
[[rebuilt]]
committed = "views/arklow_mdet.lef"
built = "build/arklow_mdet/final.lef"

[[rebuilt]]
committed = "views/arklow_mdet_SS.lib"
built = "build/arklow_mdet/arklow_mdet_SS.lib"

[[rebuilt]]
committed = "views/arklow_mdet_FF.lib"
built = "build/arklow_mdet/arklow_mdet_FF.lib"

[[rebuilt]]
committed = "views/arklow_mdet_SS_early.lib"
built = "build/arklow_mdet/arklow_mdet_SS_early.lib"

[[rebuilt]]
committed = "views/arklow_mdet_FF_early.lib"
built = "build/arklow_mdet/arklow_mdet_FF_early.lib"

[[rebuilt]]
committed = "views/arklow_mdet_func_SS.sdc"
built = "build/arklow_mdet/arklow_mdet_func_SS.sdc"

[[rebuilt]]
committed = "views/arklow_mdet_func_FF.sdc"
built = "build/arklow_mdet/arklow_mdet_func_FF.sdc"

[[rebuilt]]
committed = "views/arklow_mdet_shift_SS.sdc"
built = "build/arklow_mdet/arklow_mdet_shift_SS.sdc"

[[rebuilt]]
committed = "views/arklow_mdet_shift_FF.sdc"
built = "build/arklow_mdet/arklow_mdet_shift_FF.sdc"

[[rebuilt]]
committed = "views/arklow_mdet_stages.txt"
built = "build/arklow_mdet/reports/check_stages.txt"

[[rebuilt]]
committed = "views/arklow_mdet_fanout.txt"
built = "build/arklow_mdet/reports/check_fanout.txt"

# Ports beyond the specification's entries
# The clocks and resets are driven like every other input. In shift the functional
# ports keep their functional budgets, so that none is left unconstrained, and in
# function the scan ports keep the shift mode's driver and load, and the scan outputs,
# which nothing samples in function, get the functional outputs' budget.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.420]
load_ff = 12.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 8.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Coverage points that no input reaches
[[coverage.exclude]]
module = "gj_array"
text = ["end else if (busy_reg) begin"]
reason = "the array's clock gate opens only for start, busy or reset in function mode, so a clocked cycle that is neither busy nor a start (accept) never comes"

[[coverage.exclude]]
module = "gj_array"
text = ["negate_sat = value == 18'h20000"]
reason = "an off-diagonal Gram entry never normalizes to -2**17: |G[k][l]| <= sqrt((G[k][k]-256)(G[l][l]-256)) keeps it below (2**17 - 0.5) * 2**e for e up to 9, at e = 10 a column power within 512 of 2**27 is needed but 12-bit codes give 2**27 or at most 2**27 - 4095, and at e = 11 the entry is at most 2**16"

[[coverage.exclude]]
module = "gj_array"
text = ["hand_off_exp = $signed(full) < -10'sd128"]
reason = "every row of the inverse holds its diagonal entry, at least 1/2 at the normalized scale, so the row exponent is at least -18 and the hand-off exponent (row exponent - e - 8, e at most 11) at least -37"

[[coverage.exclude]]
module = "gj_csa_tree"
text = ["if (count > ROWS_OUT) begin"]
reason = "rows_after runs at elaboration and is never asked for more levels than the tree has, so every level that it counts still holds more than ROWS_OUT rows"

[[coverage.exclude]]
module = "gj_lane"
text = ["(large3 ? 8'd127", "($signed(gj_s6_exp) > 10'sd127 ? 8'd127"]
reason = "the normalized matrix is at most 2, its inverse at most 2**19 and a floored pivot's reciprocal at most 2**16, so no product or difference of the array has an exponent near the format's limit of 127"

[[coverage.exclude]]
module = "eq_lane"
text = ["scale_next = (scale_wide < 0)"]
reason = "ec lies between -32 (H = 0) and about -11: the MMSE filter's entries are at most 1/2 in real units, and a nonzero estimate gives an entry above about 2**-14, so the shift 7 - ec stays inside 0 to 43 (the generated cases give ew from -32 to -12)"

[[coverage.exclude]]
module = "interpolator"
text = ["assign coef_next[12*part +: 12] = high ? 12'h7ff", "sinr_next = sinr_quotient[16] ? 16'd0"]
reason = "a coefficient or SINR is a weighted mean of two 12-bit or unsigned 16-bit words, each aligned by a right shift, with weights 4096 - wd and wd, so its rounded value lies between the two and needs no saturation"

[[coverage.exclude]]
module = "filter_product"
text = ["if (largest_term > 10'sd127) begin", "end else if (largest_term < -10'sd128) begin"]
reason = "ew is the largest v_exp[l] + B[l] - 15, with v_exp between -37 and 3 (see gj_array) and B at most 33 bits, so it lies between -52 and 21"

[[coverage.exclude]]
module = "filter_product"
text = ["if (!in_range) begin", "round_entry = quotient[42] ? 12'h800 : 12'h7ff;"]
reason = "row l is shifted by ew - v_exp[l] + 4, at least B[l] - 11, so each entry fits 12 bits before rounding; a shift clamped at 32 leaves at most one bit of a 33-bit entry, a shift clamped at -10 belongs to a row of zeros, and the carry of rounding into 2048 is caught on its own"

[[coverage.exclude]]
module = "ring_node"
text = ["if (crossing_idle) begin"]
reason = "a packet for this node ends at least nine ring cycles after a ring reset or the previous answer, while the toggles cross and return within about four at the specified clocks, so the node never waits in ISSUE"

# Register-file macros, with the project's own models
# Their Liberty is the kit's typical view without its placeholder power (make
# macro-views), so that power.macro_mw alone gives each macro's power.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]
lib = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# Resets and the register-ring handshake
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_csr.ack_toggle"]
reason = "request and acknowledge toggles of the register-ring handshake, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
reason = "request words held by the ring node while its toggle crosses; the core reads them after u_csr.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.resp_status", "u_csr.resp_rdata"]
reason = "answer words held by the core while its toggle crosses; the ring node reads them after u_ring.u_ack_sync"

# Supply feed points for the IR-drop check, on a 40 um bump pitch along the M9 straps.
# Generated by scripts/bump_sources.tcl from the power grid (make power-sources); do
# not edit by hand.
[power.sources]
# VDD: 24 bumps, 96 points
VDD = [
    ["M9", 17.160, 4.151],
    ["M9", 17.160, 8.151],
    ["M9", 17.160, 12.151],
    ["M9", 17.160, 16.151],
    ["M9", 17.160, 44.151],
    ["M9", 17.160, 48.151],
    ["M9", 17.160, 52.151],
    ["M9", 17.160, 56.151],
    ["M9", 17.160, 84.151],
    ["M9", 17.160, 88.151],
    ["M9", 17.160, 92.151],
    ["M9", 17.160, 96.151],
    ["M9", 17.160, 124.151],
    ["M9", 17.160, 128.151],
    ["M9", 17.160, 132.151],
    ["M9", 17.160, 136.151],
    ["M9", 57.160, 4.151],
    ["M9", 57.160, 8.151],
    ["M9", 57.160, 12.151],
    ["M9", 57.160, 16.151],
    ["M9", 57.160, 44.151],
    ["M9", 57.160, 48.151],
    ["M9", 57.160, 52.151],
    ["M9", 57.160, 56.151],
    ["M9", 57.160, 84.151],
    ["M9", 57.160, 88.151],
    ["M9", 57.160, 92.151],
    ["M9", 57.160, 96.151],
    ["M9", 57.160, 124.151],
    ["M9", 57.160, 128.151],
    ["M9", 57.160, 132.151],
    ["M9", 57.160, 136.151],
    ["M9", 97.160, 4.151],
    ["M9", 97.160, 8.151],
    ["M9", 97.160, 12.151],
    ["M9", 97.160, 16.151],
    ["M9", 97.160, 44.151],
    ["M9", 97.160, 48.151],
    ["M9", 97.160, 52.151],
    ["M9", 97.160, 56.151],
    ["M9", 97.160, 84.151],
    ["M9", 97.160, 88.151],
    ["M9", 97.160, 92.151],
    ["M9", 97.160, 96.151],
    ["M9", 97.160, 124.151],
    ["M9", 97.160, 128.151],
    ["M9", 97.160, 132.151],
    ["M9", 97.160, 136.151],
    ["M9", 137.160, 4.151],
    ["M9", 137.160, 8.151],
    ["M9", 137.160, 12.151],
    ["M9", 137.160, 16.151],
    ["M9", 137.160, 44.151],
    ["M9", 137.160, 48.151],
    ["M9", 137.160, 52.151],
    ["M9", 137.160, 56.151],
    ["M9", 137.160, 84.151],
    ["M9", 137.160, 88.151],
    ["M9", 137.160, 92.151],
    ["M9", 137.160, 96.151],
    ["M9", 137.160, 124.151],
    ["M9", 137.160, 128.151],
    ["M9", 137.160, 132.151],
    ["M9", 137.160, 136.151],
    ["M9", 177.160, 4.151],
    ["M9", 177.160, 8.151],
    ["M9", 177.160, 12.151],
    ["M9", 177.160, 16.151],
    ["M9", 177.160, 44.151],
    ["M9", 177.160, 48.151],
    ["M9", 177.160, 52.151],
    ["M9", 177.160, 56.151],
    ["M9", 177.160, 84.151],
    ["M9", 177.160, 88.151],
    ["M9", 177.160, 92.151],
    ["M9", 177.160, 96.151],
    ["M9", 177.160, 124.151],
    ["M9", 177.160, 128.151],
    ["M9", 177.160, 132.151],
    ["M9", 177.160, 136.151],
    ["M9", 217.160, 4.151],
    ["M9", 217.160, 8.151],
    ["M9", 217.160, 12.151],
    ["M9", 217.160, 16.151],
    ["M9", 217.160, 44.151],
    ["M9", 217.160, 48.151],
    ["M9", 217.160, 52.151],
    ["M9", 217.160, 56.151],
    ["M9", 217.160, 84.151],
    ["M9", 217.160, 88.151],
    ["M9", 217.160, 92.151],
    ["M9", 217.160, 96.151],
    ["M9", 217.160, 124.151],
    ["M9", 217.160, 128.151],
    ["M9", 217.160, 132.151],
    ["M9", 217.160, 136.151],
]
# VSS: 18 bumps, 72 points
VSS = [
    ["M9", 7.160, 24.151],
    ["M9", 7.160, 28.151],
    ["M9", 7.160, 32.151],
    ["M9", 7.160, 36.151],
    ["M9", 7.160, 64.151],
    ["M9", 7.160, 68.151],
    ["M9", 7.160, 72.151],
    ["M9", 7.160, 76.151],
    ["M9", 7.160, 104.151],
    ["M9", 7.160, 108.151],
    ["M9", 7.160, 112.151],
    ["M9", 7.160, 116.151],
    ["M9", 47.160, 24.151],
    ["M9", 47.160, 28.151],
    ["M9", 47.160, 32.151],
    ["M9", 47.160, 36.151],
    ["M9", 47.160, 64.151],
    ["M9", 47.160, 68.151],
    ["M9", 47.160, 72.151],
    ["M9", 47.160, 76.151],
    ["M9", 47.160, 104.151],
    ["M9", 47.160, 108.151],
    ["M9", 47.160, 112.151],
    ["M9", 47.160, 116.151],
    ["M9", 87.160, 24.151],
    ["M9", 87.160, 28.151],
    ["M9", 87.160, 32.151],
    ["M9", 87.160, 36.151],
    ["M9", 87.160, 64.151],
    ["M9", 87.160, 68.151],
    ["M9", 87.160, 72.151],
    ["M9", 87.160, 76.151],
    ["M9", 87.160, 104.151],
    ["M9", 87.160, 108.151],
    ["M9", 87.160, 112.151],
    ["M9", 87.160, 116.151],
    ["M9", 127.160, 24.151],
    ["M9", 127.160, 28.151],
    ["M9", 127.160, 32.151],
    ["M9", 127.160, 36.151],
    ["M9", 127.160, 64.151],
    ["M9", 127.160, 68.151],
    ["M9", 127.160, 72.151],
    ["M9", 127.160, 76.151],
    ["M9", 127.160, 104.151],
    ["M9", 127.160, 108.151],
    ["M9", 127.160, 112.151],
    ["M9", 127.160, 116.151],
    ["M9", 167.160, 24.151],
    ["M9", 167.160, 28.151],
    ["M9", 167.160, 32.151],
    ["M9", 167.160, 36.151],
    ["M9", 167.160, 64.151],
    ["M9", 167.160, 68.151],
    ["M9", 167.160, 72.151],
    ["M9", 167.160, 76.151],
    ["M9", 167.160, 104.151],
    ["M9", 167.160, 108.151],
    ["M9", 167.160, 112.151],
    ["M9", 167.160, 116.151],
    ["M9", 207.160, 24.151],
    ["M9", 207.160, 28.151],
    ["M9", 207.160, 32.151],
    ["M9", 207.160, 36.151],
    ["M9", 207.160, 64.151],
    ["M9", 207.160, 68.151],
    ["M9", 207.160, 72.151],
    ["M9", 207.160, 76.151],
    ["M9", 207.160, 104.151],
    ["M9", 207.160, 108.151],
    ["M9", 207.160, 112.151],
    ["M9", 207.160, 116.151],
]
