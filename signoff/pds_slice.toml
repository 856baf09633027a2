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

# Hand-off views
# The committed abstract and timing models equal the ones that make views
# builds from this database (make views-update after a new run).
[[rebuilt]]
committed = "views/pds_slice.lef"
built = "build/flow/views/pds_slice.lef"

[[rebuilt]]
committed = "views/pds_slice_*.lib"
built = "build/flow/views/pds_slice_*.lib"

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

# Input beat bits 123:65 carry no field in any kind of beat (interface
# specification, Input beats), so no logic reads them.
[[allow]]
what = "unread_input"
names = ["shot_in_data[65]", "shot_in_data[66]", "shot_in_data[67]", "shot_in_data[68]", "shot_in_data[69]", "shot_in_data[70]", "shot_in_data[71]", "shot_in_data[72]", "shot_in_data[73]", "shot_in_data[74]", "shot_in_data[75]", "shot_in_data[76]", "shot_in_data[77]", "shot_in_data[78]", "shot_in_data[79]", "shot_in_data[80]", "shot_in_data[81]", "shot_in_data[82]", "shot_in_data[83]", "shot_in_data[84]", "shot_in_data[85]", "shot_in_data[86]", "shot_in_data[87]", "shot_in_data[88]", "shot_in_data[89]", "shot_in_data[90]", "shot_in_data[91]", "shot_in_data[92]", "shot_in_data[93]", "shot_in_data[94]", "shot_in_data[95]", "shot_in_data[96]", "shot_in_data[97]", "shot_in_data[98]", "shot_in_data[99]", "shot_in_data[100]", "shot_in_data[101]", "shot_in_data[102]", "shot_in_data[103]", "shot_in_data[104]", "shot_in_data[105]", "shot_in_data[106]", "shot_in_data[107]", "shot_in_data[108]", "shot_in_data[109]", "shot_in_data[110]", "shot_in_data[111]", "shot_in_data[112]", "shot_in_data[113]", "shot_in_data[114]", "shot_in_data[115]", "shot_in_data[116]", "shot_in_data[117]", "shot_in_data[118]", "shot_in_data[119]", "shot_in_data[120]", "shot_in_data[121]", "shot_in_data[122]", "shot_in_data[123]"]
reason = "bits 123:65 of an input beat are zero in a shot beat and unused in the other kinds"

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
