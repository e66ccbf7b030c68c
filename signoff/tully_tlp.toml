# ----------------------------------------------------------------
# tully_tlp.toml: sign-off configuration of the block
# ----------------------------------------------------------------

include = "signoff/tully_tlp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/tully_tlp/1_synth.v"
odb   = "build/tully_tlp/6_final.odb"
gds   = "build/tully_tlp/6_final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macro_models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macro_models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macro_models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
