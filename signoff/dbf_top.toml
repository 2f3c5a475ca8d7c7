include = "signoff/dbf_top.limits.toml"
design = "designs/dbf_top.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "dbf_tile"
lef = "build/tile/views/dbf_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/views/dbf_tile_SS.lib", typical = "build/tile/views/dbf_tile_TT.lib", fast = "build/tile/views/dbf_tile_FF.lib" }
report = "build/signoff/dbf_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/dbf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched into chains 16 and 17 after placement"
