include = "signoff/dfu_top.limits.toml"
design = "design.json"

# Every tool's time-out times four: the level has four slices and 20,000 cells of its own
patience = 4

# The slice's abstract: the routed one, or its floorplan's for the early
# check in CI
[vars]
slice_lef = "build/dfu_slice/dfu_slice.lef"

[files]
synth = "build/dfu_top/1_synth.v"
odb   = "build/dfu_top/6_final.odb"
gds   = "build/dfu_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfu_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The partition, hardened on its own and placed four times, by the views
# of its routed database
[[macro]]
name = "dfu_slice"
lef  = "$slice_lef"
gds  = "build/dfu_slice/6_final.gds"
lib  = { slow = "build/dfu_slice/dfu_slice_slow.lib", typical = "build/dfu_slice/dfu_slice_typical.lib", fast = "build/dfu_slice/dfu_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Scan, stitched after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL declares the ports and ties scan_out low"

# ----------------------------------------------------------------------------
# Structure and crossings
# ----------------------------------------------------------------------------

# Responses are always OKAY, L2 addresses are line-aligned and registers
# are word-aligned
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp", "l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]"]
reason = "the AXI4-Lite responses are always OKAY and an L2 request names a 16-byte line, so its low four address bits are 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the low two bits of an AXI4-Lite address select nothing"
