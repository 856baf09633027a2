include = ["signoff/pds_slice.limits.toml", "signoff/pds_slice.power.toml"]
design = "design.json"

# The netlist simulations and extraction at about 100,000 cells outlast the
# default time-outs.
patience = 3

[files]
synth = "build/flow/synth/pds_slice.v"
odb = "build/flow/final/pds_slice.odb"
gds = "build/flow/final/pds_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/pds_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# The scan ports are idle in func and keep the budget that shift gives them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "stripe_scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "stripe_scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

# Unused state codes
# Both state registers reset to S_IDLE and are only ever loaded with named
# states, so the default arms run only after scan shift leaves a spare code.
[[coverage.exclude]]
module = "bin_dir"
text = ["default: begin"]
reason = "state_q holds one of 11 named codes of its 16; only a scan load reaches the others"

[[coverage.exclude]]
module = "gather"
text = ["default: begin"]
reason = "state_q holds one of 8 named codes of its 16; only a scan load reaches the others"

# Scan is stitched in the layout, so the chain ports are rewired there.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "stripe_scan_in*", "stripe_scan_out*"]
stage = "layout"
reason = "the scan flops are swapped and stitched by the flow after placement"

# Reset crossing
# The reset synchronizer is kept off the chains, so shift mode sees the
# same two stages. Its entry there is taken on the reason alone.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous reset into the two-stage synchronizer of core_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "the reset is held deasserted while the chains shift; the synchronizer is not on a chain"
