# Engine sign-off settings of every release

# port budgets beside the specification's
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the asynchronous reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and reaches only the engine's reset synchronizers, as the interface specification of each release states in its section Reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held inactive by the tester while the chains shift"

# memories and cells with models of their own
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[sim]
models = ["rtl/models/ICGx3_ASAP7_75t_R.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# coverage items that no input reaches
[[coverage.exclude]]
module = "ekf_divsqrt"
text = ["if (result_nan) begin", "else if (result_inf) begin", "else if (exponent_rounded >= 255) begin"]
reason = "the engine takes square roots only of pivots that passed their check (finite, normal, above zero) and divides 1.0 by such a root, so no result is NaN, infinite or out of range; the unit's own testbench covers these arms"

[[coverage.exclude]]
module = "ekf_factor_issue"
text = ["if (div_write && div_sticky && !is_finite(div_y)) begin"]
reason = "a pivot that passes its check lies in [2^-126, 2^128), so its root lies in [2^-63, 2^64) and the reciprocal in (2^-64, 2^63], which is always finite"

[[coverage.exclude]]
module = "ekf_factor_issue"
text = ["(div_match_a && div_done) ? div_y", "(div_match_b && div_done) ? div_y", "(div_match_c && div_done) ? div_y"]
reason = "ops issue in the program's order, which places every reader of a root or reciprocal no earlier than the divider's write-back, and a stall only delays later ops, so no reader waits in the issue stage while the divider writes back; the FMA forward beside it is covered, and an assertion flags the divider forward"

[[coverage.exclude]]
module = "ekf_frontend"
text = ["default: begin"]
reason = "no input leads to an unused port state code"

[[coverage.exclude]]
module = "ekf_sequencer"
text = ["default: begin"]
reason = "no input leads to an unused state code"

[[coverage.exclude]]
module = "ekf_sequencer"
text = ["end else if (factor_nonfinite) begin"]
reason = "the factor unit flags non-finite diagonal elements after S += R and non-finite reciprocals; a non-finite diagonal element stays non-finite through the Cholesky updates, so its own pivot check stops the unit with BAD_PIVOT, which takes priority, and the reciprocals are always finite"

[[coverage.exclude]]
module = "ekf_sequencer_product"
text = ["if (xbar_tiles[2 * s + h]) begin"]
reason = "a tile pair is served only when its even tile takes the P words (xbar_pairs follows the even tile), and the P tile count np is even, so its odd tile takes them too and neither pass of the loop takes the else arm; an assertion flags a pair served to one tile"

[[coverage.exclude]]
module = "ekf_writeback"
text = ["if (descriptor_valid[x] && queued_valid[x] && !finished[x] && destination[x] != 4'(BANK_FACTOR)) begin"]
reason = "a bank is reserved only when a tile issues its next last step while its previous drain still has words to write; at LANES = 2 every job after the first on a tile lasts at least 64 cycles, and a drain takes at most 36 (eight tiles sharing two banks), so this never happens; an assertion flags a reservation"

[[coverage.exclude]]
module = "ekf_sequencer_gain"
text = ["end else if (!pending_n1 && !pending_n2) begin"]
reason = "the else arm needs an N load to find the H/K banks reserved by the write-back, which never happens at LANES = 2 (see the ekf_writeback exclusion); an assertion flags such a wait"

[[coverage.exclude]]
module = "ekf_sequencer_update"
text = ["k == 3'd7 && ((step_tiles & ~drain_free) != 8'h00 || !permit)", "if (kind == KIND_ROUND && k != 3'd0 && walk_count != 4'd8) begin"]
reason = "at LANES = 2 a Joseph round's eight P loads end within its first k-step (16 cycles), its previous drain of eight words into the tile's own bank ends early in the round, and the status permit comes about 100 cycles before round 0 reaches its last k-step, so these waits never hold; an assertion flags each of them"
