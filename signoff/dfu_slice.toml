include = "signoff/dfu_slice.limits.toml"
design = "designs/dfu_slice.json"

# Every tool's time-out times four: the level has 100,000 cells
patience = 4

[files]
synth = "build/dfu_slice/1_synth.v"
odb   = "build/dfu_slice/6_final.odb"
gds   = "build/dfu_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfu_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived in constraints/dfu_slice_func.sdc
# ----------------------------------------------------------------------------

[[timing.port]]
name = ["lane_req_valid*", "lane_req_handle*", "lane_req_sampler*", "lane_req_ready*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["lane_desc_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["req_out_*", "bcast_out*", "credit_out*"]
modes = ["func"]
output_ns = [0.0, 0.690]

[[timing.port]]
name = ["req_in_*", "bcast_in_*", "credit_in_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["miss_valid", "miss_sampler", "miss_set*", "miss_tag*", "miss_entry*", "fill_ready"]
modes = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["cfg_*", "rst_n", "miss_ready", "slice_index*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Scan, stitched after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL declares the ports and ties scan_out low"
