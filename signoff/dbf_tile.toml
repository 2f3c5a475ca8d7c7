include = "signoff/dbf_tile.limits.toml"
design = "designs/dbf_tile.json"

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dbf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# port budgets, derived in the tile constraints document; they hold in all eight places
[[timing.port]]
name = ["sample_data*", "sample_valid", "ring_in_*", "sync_tick", "sync_apply"]
modes = ["func"]
input_ns = [0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sample_rst_n"]
modes = ["func"]
input_ns = [0.02, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cfg_*", "fabric_rst_n"]
modes = ["func"]
input_ns = [0.02, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
