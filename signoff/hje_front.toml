# ==============================================================================
# hje_front.toml
# Front end partition sign-off configuration
# ==============================================================================

include = "signoff/hje_front.limits.toml"
design  = "designs/hje_front.json"

[files]
synth = "build/hje_front/1_synth.v"
odb   = "build/hje_front/6_final.odb"
gds   = "build/hje_front/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/hje_model_1r1w.sv", "tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/hje_model_1r1w.sv", "tb/models/fakeregfile_64x64.v"]

# The bench runs the whole engine, so the other partition's macros need models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/hje_model_1rw.sv", "tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/hje_model_1rw.sv", "tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/hje_model_1r1w.sv", "tb/models/fakeregfile_32x46.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/hje_front.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/sdc/hje_front.bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/hje_front.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, as a share of the clock period
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["tup_*"]                # tuple pins at the die's west edge
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name      = ["rst"]                   # reset tree inside the front end
input_pct = [0, 30]

[[timing.port]]
name   = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["*"]                    # registered on both sides of the boundary
input_pct  = [0, 65]
output_pct = [0, 72]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["crd_match[1]", "crd_match[3]", "crd_match[5]", "crd_match[7]"]
reason = "each bank's two-bit match credit count carries at most one credit a cycle, so its upper bit is always 0 (hje_front_output, credit stage); the bank reads the full field"
