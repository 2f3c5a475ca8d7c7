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
