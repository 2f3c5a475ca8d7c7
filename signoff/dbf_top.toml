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

# The chip's contract is the outline, ports, pins and pin order of release 1.1's top. make
# top-frozen-start builds that top's floorplan from the release's commit in this build.
[frozen]
start = "build/contract/build/top/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "each full-layer release of the top is laid out on the outline, ports, pins and pin order of release 1.1, which the chip is built around"

# The bench takes twelve runs at most, and the twelve sign-off runs fill it. The runs that have no
# room join as benches of their own of the same top, for coverage and mutants.
[[extra_bench]]
top = "dbf_tb"
files = ["rtl/models/fakeregfile_64x64.sv", "tb/dbf_tb.sv"]
plusargs = ["+test=nco_phase"]

[[extra_bench]]
top = "dbf_tb"
files = ["rtl/models/fakeregfile_64x64.sv", "tb/dbf_tb.sv"]
plusargs = ["+test=apply_traffic"]

[[extra_bench]]
top = "dbf_tb"
files = ["rtl/models/fakeregfile_64x64.sv", "tb/dbf_tb.sv"]
plusargs = ["+test=apply_window"]

[[extra_bench]]
top = "dbf_tb"
files = ["rtl/models/fakeregfile_64x64.sv", "tb/dbf_tb.sv"]
plusargs = ["+test=apply_bound"]

[[extra_bench]]
top = "dbf_tb"
files = ["rtl/models/fakeregfile_64x64.sv", "tb/dbf_tb.sv"]
plusargs = ["+test=tick_phase"]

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

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single word accesses and treats SEQ as NONSEQ, as AHB-Lite lets a slave do, so it reads HTRANS[1] alone and no burst or protection attribute"

[[crossing]]
scheme = "synchroniser"
from = ["u_global_regs.request", "u_global_regs.commit_flag", "u_global_regs.commit_valid", "u_global_regs.bank_arm", "u_apply_control.hold", "u_apply_control.acknowledge", "u_mirror.snapshot_toggle", "u_mirror.capture_toggle"]
reason = "levels of the apply handshake, the armed bank and the mirror's toggles, each held until the other side has answered, taken in by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset_sync.rst_n", "u_sample_reset_pipe.stage[1]", "u_mirror.fabric_ready[1]"]
reason = "each domain's synchronized reset state, a level that the other domain takes in through a two-stage synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_global_regs.committed_chain_head", "u_global_regs.committed_tick_phase", "u_global_regs.committed_pulse_frames"]
reason = "committed settings, stable from the commit until the next hold; the sample side loads them through a clock gate that the synchronized commit flag opens"

[[crossing]]
scheme = "qualified"
from = ["u_mirror.snapshot_frame_count", "u_mirror.snapshot_pulse_count", "u_mirror.snapshot_locked", "u_mirror.snapshot_overflow", "u_mirror.snapshot_underflow"]
reason = "a snapshot held until its toggle has been acknowledged, through a sample reset too; the fabric side takes it when the synchronized toggle changes, and the sample side clears the toggle only while a fabric reset holds that synchronizer and the acknowledge clear until two fabric cycles after it"

# feed points under the bumps: each rail's bumps 50 um apart on a checkerboard, 16 um pads,
# three points along every M9 strap of the rail under a pad
[power]
sources.VDD = [
  ["M9", 9.450, 7.166], ["M9", 9.450, 12.500], ["M9", 9.450, 17.833], ["M9", 14.850, 7.166],
  ["M9", 14.850, 12.500], ["M9", 14.850, 17.833], ["M9", 20.250, 7.166], ["M9", 20.250, 12.500],
  ["M9", 20.250, 17.833], ["M9", 58.050, 7.166], ["M9", 58.050, 12.500], ["M9", 58.050, 17.833],
  ["M9", 63.450, 7.166], ["M9", 63.450, 12.500], ["M9", 63.450, 17.833], ["M9", 68.850, 7.166],
  ["M9", 68.850, 12.500], ["M9", 68.850, 17.833], ["M9", 106.650, 7.166], ["M9", 106.650, 12.500],
  ["M9", 106.650, 17.833], ["M9", 112.050, 7.166], ["M9", 112.050, 12.500], ["M9", 112.050, 17.833],
  ["M9", 117.450, 7.166], ["M9", 117.450, 12.500], ["M9", 117.450, 17.833], ["M9", 155.250, 7.166],
  ["M9", 155.250, 12.500], ["M9", 155.250, 17.833], ["M9", 160.650, 7.166], ["M9", 160.650, 12.500],
  ["M9", 160.650, 17.833], ["M9", 166.050, 7.166], ["M9", 166.050, 12.500], ["M9", 166.050, 17.833],
  ["M9", 209.250, 7.166], ["M9", 209.250, 12.500], ["M9", 209.250, 17.833], ["M9", 214.650, 7.166],
  ["M9", 214.650, 12.500], ["M9", 214.650, 17.833], ["M9", 220.050, 7.166], ["M9", 220.050, 12.500],
  ["M9", 220.050, 17.833], ["M9", 257.850, 7.166], ["M9", 257.850, 12.500], ["M9", 257.850, 17.833],
  ["M9", 263.250, 7.166], ["M9", 263.250, 12.500], ["M9", 263.250, 17.833], ["M9", 268.650, 7.166],
  ["M9", 268.650, 12.500], ["M9", 268.650, 17.833], ["M9", 306.450, 7.166], ["M9", 306.450, 12.500],
  ["M9", 306.450, 17.833], ["M9", 311.850, 7.166], ["M9", 311.850, 12.500], ["M9", 311.850, 17.833],
  ["M9", 317.250, 7.166], ["M9", 317.250, 12.500], ["M9", 317.250, 17.833], ["M9", 355.050, 7.166],
  ["M9", 355.050, 12.500], ["M9", 355.050, 17.833], ["M9", 360.450, 7.166], ["M9", 360.450, 12.500],
  ["M9", 360.450, 17.833], ["M9", 365.850, 7.166], ["M9", 365.850, 12.500], ["M9", 365.850, 17.833],
  ["M9", 409.050, 7.166], ["M9", 409.050, 12.500], ["M9", 409.050, 17.833], ["M9", 414.450, 7.166],
  ["M9", 414.450, 12.500], ["M9", 414.450, 17.833], ["M9", 419.850, 7.166], ["M9", 419.850, 12.500],
  ["M9", 419.850, 17.833], ["M9", 457.650, 7.166], ["M9", 457.650, 12.500], ["M9", 457.650, 17.833],
  ["M9", 463.050, 7.166], ["M9", 463.050, 12.500], ["M9", 463.050, 17.833], ["M9", 468.450, 7.166],
  ["M9", 468.450, 12.500], ["M9", 468.450, 17.833], ["M9", 506.250, 7.166], ["M9", 506.250, 12.500],
  ["M9", 506.250, 17.833], ["M9", 511.650, 7.166], ["M9", 511.650, 12.500], ["M9", 511.650, 17.833],
  ["M9", 517.050, 7.166], ["M9", 517.050, 12.500], ["M9", 517.050, 17.833], ["M9", 554.850, 7.166],
  ["M9", 554.850, 12.500], ["M9", 554.850, 17.833], ["M9", 560.250, 7.166], ["M9", 560.250, 12.500],
  ["M9", 560.250, 17.833], ["M9", 565.650, 7.166], ["M9", 565.650, 12.500], ["M9", 565.650, 17.833],
  ["M9", 608.850, 7.166], ["M9", 608.850, 12.500], ["M9", 608.850, 17.833], ["M9", 614.250, 7.166],
  ["M9", 614.250, 12.500], ["M9", 614.250, 17.833], ["M9", 9.450, 57.166], ["M9", 9.450, 62.500],
  ["M9", 9.450, 67.833], ["M9", 14.850, 57.166], ["M9", 14.850, 62.500], ["M9", 14.850, 67.833],
  ["M9", 20.250, 57.166], ["M9", 20.250, 62.500], ["M9", 20.250, 67.833], ["M9", 58.050, 57.166],
  ["M9", 58.050, 62.500], ["M9", 58.050, 67.833], ["M9", 63.450, 57.166], ["M9", 63.450, 62.500],
  ["M9", 63.450, 67.833], ["M9", 68.850, 57.166], ["M9", 68.850, 62.500], ["M9", 68.850, 67.833],
  ["M9", 106.650, 57.166], ["M9", 106.650, 62.500], ["M9", 106.650, 67.833], ["M9", 112.050, 57.166],
  ["M9", 112.050, 62.500], ["M9", 112.050, 67.833], ["M9", 117.450, 57.166], ["M9", 117.450, 62.500],
  ["M9", 117.450, 67.833], ["M9", 155.250, 57.166], ["M9", 155.250, 62.500], ["M9", 155.250, 67.833],
  ["M9", 160.650, 57.166], ["M9", 160.650, 62.500], ["M9", 160.650, 67.833], ["M9", 166.050, 57.166],
  ["M9", 166.050, 62.500], ["M9", 166.050, 67.833], ["M9", 209.250, 57.166], ["M9", 209.250, 62.500],
  ["M9", 209.250, 67.833], ["M9", 214.650, 57.166], ["M9", 214.650, 62.500], ["M9", 214.650, 67.833],
  ["M9", 220.050, 57.166], ["M9", 220.050, 62.500], ["M9", 220.050, 67.833], ["M9", 257.850, 57.166],
  ["M9", 257.850, 62.500], ["M9", 257.850, 67.833], ["M9", 263.250, 57.166], ["M9", 263.250, 62.500],
  ["M9", 263.250, 67.833], ["M9", 268.650, 57.166], ["M9", 268.650, 62.500], ["M9", 268.650, 67.833],
  ["M9", 306.450, 57.166], ["M9", 306.450, 62.500], ["M9", 306.450, 67.833], ["M9", 311.850, 57.166],
  ["M9", 311.850, 62.500], ["M9", 311.850, 67.833], ["M9", 317.250, 57.166], ["M9", 317.250, 62.500],
  ["M9", 317.250, 67.833], ["M9", 355.050, 57.166], ["M9", 355.050, 62.500], ["M9", 355.050, 67.833],
  ["M9", 360.450, 57.166], ["M9", 360.450, 62.500], ["M9", 360.450, 67.833], ["M9", 365.850, 57.166],
  ["M9", 365.850, 62.500], ["M9", 365.850, 67.833], ["M9", 409.050, 57.166], ["M9", 409.050, 62.500],
  ["M9", 409.050, 67.833], ["M9", 414.450, 57.166], ["M9", 414.450, 62.500], ["M9", 414.450, 67.833],
  ["M9", 419.850, 57.166], ["M9", 419.850, 62.500], ["M9", 419.850, 67.833], ["M9", 457.650, 57.166],
  ["M9", 457.650, 62.500], ["M9", 457.650, 67.833], ["M9", 463.050, 57.166], ["M9", 463.050, 62.500],
  ["M9", 463.050, 67.833], ["M9", 468.450, 57.166], ["M9", 468.450, 62.500], ["M9", 468.450, 67.833],
  ["M9", 506.250, 57.166], ["M9", 506.250, 62.500], ["M9", 506.250, 67.833], ["M9", 511.650, 57.166],
  ["M9", 511.650, 62.500], ["M9", 511.650, 67.833], ["M9", 517.050, 57.166], ["M9", 517.050, 62.500],
  ["M9", 517.050, 67.833], ["M9", 554.850, 57.166], ["M9", 554.850, 62.500], ["M9", 554.850, 67.833],
  ["M9", 560.250, 57.166], ["M9", 560.250, 62.500], ["M9", 560.250, 67.833], ["M9", 565.650, 57.166],
  ["M9", 565.650, 62.500], ["M9", 565.650, 67.833], ["M9", 608.850, 57.166], ["M9", 608.850, 62.500],
  ["M9", 608.850, 67.833], ["M9", 614.250, 57.166], ["M9", 614.250, 62.500], ["M9", 614.250, 67.833],
  ["M9", 9.450, 107.166], ["M9", 9.450, 112.500], ["M9", 9.450, 117.833], ["M9", 14.850, 107.166],
  ["M9", 14.850, 112.500], ["M9", 14.850, 117.833], ["M9", 20.250, 107.166], ["M9", 20.250, 112.500],
  ["M9", 20.250, 117.833], ["M9", 58.050, 107.166], ["M9", 58.050, 112.500], ["M9", 58.050, 117.833],
  ["M9", 63.450, 107.166], ["M9", 63.450, 112.500], ["M9", 63.450, 117.833], ["M9", 68.850, 107.166],
  ["M9", 68.850, 112.500], ["M9", 68.850, 117.833], ["M9", 106.650, 107.166], ["M9", 106.650, 112.500],
  ["M9", 106.650, 117.833], ["M9", 112.050, 107.166], ["M9", 112.050, 112.500], ["M9", 112.050, 117.833],
  ["M9", 117.450, 107.166], ["M9", 117.450, 112.500], ["M9", 117.450, 117.833], ["M9", 155.250, 107.166],
  ["M9", 155.250, 112.500], ["M9", 155.250, 117.833], ["M9", 160.650, 107.166], ["M9", 160.650, 112.500],
  ["M9", 160.650, 117.833], ["M9", 166.050, 107.166], ["M9", 166.050, 112.500], ["M9", 166.050, 117.833],
  ["M9", 209.250, 107.166], ["M9", 209.250, 112.500], ["M9", 209.250, 117.833], ["M9", 214.650, 107.166],
  ["M9", 214.650, 112.500], ["M9", 214.650, 117.833], ["M9", 220.050, 107.166], ["M9", 220.050, 112.500],
  ["M9", 220.050, 117.833], ["M9", 257.850, 107.166], ["M9", 257.850, 112.500], ["M9", 257.850, 117.833],
  ["M9", 263.250, 107.166], ["M9", 263.250, 112.500], ["M9", 263.250, 117.833], ["M9", 268.650, 107.166],
  ["M9", 268.650, 112.500], ["M9", 268.650, 117.833], ["M9", 306.450, 107.166], ["M9", 306.450, 112.500],
  ["M9", 306.450, 117.833], ["M9", 311.850, 107.166], ["M9", 311.850, 112.500], ["M9", 311.850, 117.833],
  ["M9", 317.250, 107.166], ["M9", 317.250, 112.500], ["M9", 317.250, 117.833], ["M9", 355.050, 107.166],
  ["M9", 355.050, 112.500], ["M9", 355.050, 117.833], ["M9", 360.450, 107.166], ["M9", 360.450, 112.500],
  ["M9", 360.450, 117.833], ["M9", 365.850, 107.166], ["M9", 365.850, 112.500], ["M9", 365.850, 117.833],
  ["M9", 409.050, 107.166], ["M9", 409.050, 112.500], ["M9", 409.050, 117.833], ["M9", 414.450, 107.166],
  ["M9", 414.450, 112.500], ["M9", 414.450, 117.833], ["M9", 419.850, 107.166], ["M9", 419.850, 112.500],
  ["M9", 419.850, 117.833], ["M9", 457.650, 107.166], ["M9", 457.650, 112.500], ["M9", 457.650, 117.833],
  ["M9", 463.050, 107.166], ["M9", 463.050, 112.500], ["M9", 463.050, 117.833], ["M9", 468.450, 107.166],
  ["M9", 468.450, 112.500], ["M9", 468.450, 117.833], ["M9", 506.250, 107.166], ["M9", 506.250, 112.500],
  ["M9", 506.250, 117.833], ["M9", 511.650, 107.166], ["M9", 511.650, 112.500], ["M9", 511.650, 117.833],
  ["M9", 517.050, 107.166], ["M9", 517.050, 112.500], ["M9", 517.050, 117.833], ["M9", 554.850, 107.166],
  ["M9", 554.850, 112.500], ["M9", 554.850, 117.833], ["M9", 560.250, 107.166], ["M9", 560.250, 112.500],
  ["M9", 560.250, 117.833], ["M9", 565.650, 107.166], ["M9", 565.650, 112.500], ["M9", 565.650, 117.833],
  ["M9", 608.850, 107.166], ["M9", 608.850, 112.500], ["M9", 608.850, 117.833], ["M9", 614.250, 107.166],
  ["M9", 614.250, 112.500], ["M9", 614.250, 117.833], ["M9", 9.450, 157.166], ["M9", 9.450, 162.500],
  ["M9", 9.450, 167.833], ["M9", 14.850, 157.166], ["M9", 14.850, 162.500], ["M9", 14.850, 167.833],
  ["M9", 20.250, 157.166], ["M9", 20.250, 162.500], ["M9", 20.250, 167.833], ["M9", 58.050, 157.166],
  ["M9", 58.050, 162.500], ["M9", 58.050, 167.833], ["M9", 63.450, 157.166], ["M9", 63.450, 162.500],
  ["M9", 63.450, 167.833], ["M9", 68.850, 157.166], ["M9", 68.850, 162.500], ["M9", 68.850, 167.833],
  ["M9", 106.650, 157.166], ["M9", 106.650, 162.500], ["M9", 106.650, 167.833], ["M9", 112.050, 157.166],
  ["M9", 112.050, 162.500], ["M9", 112.050, 167.833], ["M9", 117.450, 157.166], ["M9", 117.450, 162.500],
  ["M9", 117.450, 167.833], ["M9", 155.250, 157.166], ["M9", 155.250, 162.500], ["M9", 155.250, 167.833],
  ["M9", 160.650, 157.166], ["M9", 160.650, 162.500], ["M9", 160.650, 167.833], ["M9", 166.050, 157.166],
  ["M9", 166.050, 162.500], ["M9", 166.050, 167.833], ["M9", 209.250, 157.166], ["M9", 209.250, 162.500],
  ["M9", 209.250, 167.833], ["M9", 214.650, 157.166], ["M9", 214.650, 162.500], ["M9", 214.650, 167.833],
  ["M9", 220.050, 157.166], ["M9", 220.050, 162.500], ["M9", 220.050, 167.833], ["M9", 257.850, 157.166],
  ["M9", 257.850, 162.500], ["M9", 257.850, 167.833], ["M9", 263.250, 157.166], ["M9", 263.250, 162.500],
  ["M9", 263.250, 167.833], ["M9", 268.650, 157.166], ["M9", 268.650, 162.500], ["M9", 268.650, 167.833],
  ["M9", 306.450, 157.166], ["M9", 306.450, 162.500], ["M9", 306.450, 167.833], ["M9", 311.850, 157.166],
  ["M9", 311.850, 162.500], ["M9", 311.850, 167.833], ["M9", 317.250, 157.166], ["M9", 317.250, 162.500],
  ["M9", 317.250, 167.833], ["M9", 355.050, 157.166], ["M9", 355.050, 162.500], ["M9", 355.050, 167.833],
  ["M9", 360.450, 157.166], ["M9", 360.450, 162.500], ["M9", 360.450, 167.833], ["M9", 365.850, 157.166],
  ["M9", 365.850, 162.500], ["M9", 365.850, 167.833], ["M9", 409.050, 157.166], ["M9", 409.050, 162.500],
  ["M9", 409.050, 167.833], ["M9", 414.450, 157.166], ["M9", 414.450, 162.500], ["M9", 414.450, 167.833],
  ["M9", 419.850, 157.166], ["M9", 419.850, 162.500], ["M9", 419.850, 167.833], ["M9", 457.650, 157.166],
  ["M9", 457.650, 162.500], ["M9", 457.650, 167.833], ["M9", 463.050, 157.166], ["M9", 463.050, 162.500],
  ["M9", 463.050, 167.833], ["M9", 468.450, 157.166], ["M9", 468.450, 162.500], ["M9", 468.450, 167.833],
  ["M9", 506.250, 157.166], ["M9", 506.250, 162.500], ["M9", 506.250, 167.833], ["M9", 511.650, 157.166],
  ["M9", 511.650, 162.500], ["M9", 511.650, 167.833], ["M9", 517.050, 157.166], ["M9", 517.050, 162.500],
  ["M9", 517.050, 167.833], ["M9", 554.850, 157.166], ["M9", 554.850, 162.500], ["M9", 554.850, 167.833],
  ["M9", 560.250, 157.166], ["M9", 560.250, 162.500], ["M9", 560.250, 167.833], ["M9", 565.650, 157.166],
  ["M9", 565.650, 162.500], ["M9", 565.650, 167.833], ["M9", 608.850, 157.166], ["M9", 608.850, 162.500],
  ["M9", 608.850, 167.833], ["M9", 614.250, 157.166], ["M9", 614.250, 162.500], ["M9", 614.250, 167.833],
  ["M9", 9.450, 207.166], ["M9", 9.450, 212.500], ["M9", 9.450, 217.833], ["M9", 14.850, 207.166],
  ["M9", 14.850, 212.500], ["M9", 14.850, 217.833], ["M9", 20.250, 207.166], ["M9", 20.250, 212.500],
  ["M9", 20.250, 217.833], ["M9", 58.050, 207.166], ["M9", 58.050, 212.500], ["M9", 58.050, 217.833],
  ["M9", 63.450, 207.166], ["M9", 63.450, 212.500], ["M9", 63.450, 217.833], ["M9", 68.850, 207.166],
  ["M9", 68.850, 212.500], ["M9", 68.850, 217.833], ["M9", 106.650, 207.166], ["M9", 106.650, 212.500],
  ["M9", 106.650, 217.833], ["M9", 112.050, 207.166], ["M9", 112.050, 212.500], ["M9", 112.050, 217.833],
  ["M9", 117.450, 207.166], ["M9", 117.450, 212.500], ["M9", 117.450, 217.833], ["M9", 155.250, 207.166],
  ["M9", 155.250, 212.500], ["M9", 155.250, 217.833], ["M9", 160.650, 207.166], ["M9", 160.650, 212.500],
  ["M9", 160.650, 217.833], ["M9", 166.050, 207.166], ["M9", 166.050, 212.500], ["M9", 166.050, 217.833],
  ["M9", 209.250, 207.166], ["M9", 209.250, 212.500], ["M9", 209.250, 217.833], ["M9", 214.650, 207.166],
  ["M9", 214.650, 212.500], ["M9", 214.650, 217.833], ["M9", 220.050, 207.166], ["M9", 220.050, 212.500],
  ["M9", 220.050, 217.833], ["M9", 257.850, 207.166], ["M9", 257.850, 212.500], ["M9", 257.850, 217.833],
  ["M9", 263.250, 207.166], ["M9", 263.250, 212.500], ["M9", 263.250, 217.833], ["M9", 268.650, 207.166],
  ["M9", 268.650, 212.500], ["M9", 268.650, 217.833], ["M9", 306.450, 207.166], ["M9", 306.450, 212.500],
  ["M9", 306.450, 217.833], ["M9", 311.850, 207.166], ["M9", 311.850, 212.500], ["M9", 311.850, 217.833],
  ["M9", 317.250, 207.166], ["M9", 317.250, 212.500], ["M9", 317.250, 217.833], ["M9", 355.050, 207.166],
  ["M9", 355.050, 212.500], ["M9", 355.050, 217.833], ["M9", 360.450, 207.166], ["M9", 360.450, 212.500],
  ["M9", 360.450, 217.833], ["M9", 365.850, 207.166], ["M9", 365.850, 212.500], ["M9", 365.850, 217.833],
  ["M9", 409.050, 207.166], ["M9", 409.050, 212.500], ["M9", 409.050, 217.833], ["M9", 414.450, 207.166],
  ["M9", 414.450, 212.500], ["M9", 414.450, 217.833], ["M9", 419.850, 207.166], ["M9", 419.850, 212.500],
  ["M9", 419.850, 217.833], ["M9", 457.650, 207.166], ["M9", 457.650, 212.500], ["M9", 457.650, 217.833],
  ["M9", 463.050, 207.166], ["M9", 463.050, 212.500], ["M9", 463.050, 217.833], ["M9", 468.450, 207.166],
  ["M9", 468.450, 212.500], ["M9", 468.450, 217.833], ["M9", 506.250, 207.166], ["M9", 506.250, 212.500],
  ["M9", 506.250, 217.833], ["M9", 511.650, 207.166], ["M9", 511.650, 212.500], ["M9", 511.650, 217.833],
  ["M9", 517.050, 207.166], ["M9", 517.050, 212.500], ["M9", 517.050, 217.833], ["M9", 554.850, 207.166],
  ["M9", 554.850, 212.500], ["M9", 554.850, 217.833], ["M9", 560.250, 207.166], ["M9", 560.250, 212.500],
  ["M9", 560.250, 217.833], ["M9", 565.650, 207.166], ["M9", 565.650, 212.500], ["M9", 565.650, 217.833],
  ["M9", 608.850, 207.166], ["M9", 608.850, 212.500], ["M9", 608.850, 217.833], ["M9", 614.250, 207.166],
  ["M9", 614.250, 212.500], ["M9", 614.250, 217.833],
]
sources.VSS = [
  ["M9", 33.750, 32.166], ["M9", 33.750, 37.500], ["M9", 33.750, 42.833], ["M9", 39.150, 32.166],
  ["M9", 39.150, 37.500], ["M9", 39.150, 42.833], ["M9", 44.550, 32.166], ["M9", 44.550, 37.500],
  ["M9", 44.550, 42.833], ["M9", 82.350, 32.166], ["M9", 82.350, 37.500], ["M9", 82.350, 42.833],
  ["M9", 87.750, 32.166], ["M9", 87.750, 37.500], ["M9", 87.750, 42.833], ["M9", 93.150, 32.166],
  ["M9", 93.150, 37.500], ["M9", 93.150, 42.833], ["M9", 130.950, 32.166], ["M9", 130.950, 37.500],
  ["M9", 130.950, 42.833], ["M9", 136.350, 32.166], ["M9", 136.350, 37.500], ["M9", 136.350, 42.833],
  ["M9", 141.750, 32.166], ["M9", 141.750, 37.500], ["M9", 141.750, 42.833], ["M9", 179.550, 32.166],
  ["M9", 179.550, 37.500], ["M9", 179.550, 42.833], ["M9", 184.950, 32.166], ["M9", 184.950, 37.500],
  ["M9", 184.950, 42.833], ["M9", 190.350, 32.166], ["M9", 190.350, 37.500], ["M9", 190.350, 42.833],
  ["M9", 233.550, 32.166], ["M9", 233.550, 37.500], ["M9", 233.550, 42.833], ["M9", 238.950, 32.166],
  ["M9", 238.950, 37.500], ["M9", 238.950, 42.833], ["M9", 244.350, 32.166], ["M9", 244.350, 37.500],
  ["M9", 244.350, 42.833], ["M9", 282.150, 32.166], ["M9", 282.150, 37.500], ["M9", 282.150, 42.833],
  ["M9", 287.550, 32.166], ["M9", 287.550, 37.500], ["M9", 287.550, 42.833], ["M9", 292.950, 32.166],
  ["M9", 292.950, 37.500], ["M9", 292.950, 42.833], ["M9", 330.750, 32.166], ["M9", 330.750, 37.500],
  ["M9", 330.750, 42.833], ["M9", 336.150, 32.166], ["M9", 336.150, 37.500], ["M9", 336.150, 42.833],
  ["M9", 341.550, 32.166], ["M9", 341.550, 37.500], ["M9", 341.550, 42.833], ["M9", 384.750, 32.166],
  ["M9", 384.750, 37.500], ["M9", 384.750, 42.833], ["M9", 390.150, 32.166], ["M9", 390.150, 37.500],
  ["M9", 390.150, 42.833], ["M9", 433.350, 32.166], ["M9", 433.350, 37.500], ["M9", 433.350, 42.833],
  ["M9", 438.750, 32.166], ["M9", 438.750, 37.500], ["M9", 438.750, 42.833], ["M9", 444.150, 32.166],
  ["M9", 444.150, 37.500], ["M9", 444.150, 42.833], ["M9", 481.950, 32.166], ["M9", 481.950, 37.500],
  ["M9", 481.950, 42.833], ["M9", 487.350, 32.166], ["M9", 487.350, 37.500], ["M9", 487.350, 42.833],
  ["M9", 492.750, 32.166], ["M9", 492.750, 37.500], ["M9", 492.750, 42.833], ["M9", 530.550, 32.166],
  ["M9", 530.550, 37.500], ["M9", 530.550, 42.833], ["M9", 535.950, 32.166], ["M9", 535.950, 37.500],
  ["M9", 535.950, 42.833], ["M9", 541.350, 32.166], ["M9", 541.350, 37.500], ["M9", 541.350, 42.833],
  ["M9", 584.550, 32.166], ["M9", 584.550, 37.500], ["M9", 584.550, 42.833], ["M9", 589.950, 32.166],
  ["M9", 589.950, 37.500], ["M9", 589.950, 42.833], ["M9", 595.350, 32.166], ["M9", 595.350, 37.500],
  ["M9", 595.350, 42.833], ["M9", 33.750, 82.166], ["M9", 33.750, 87.500], ["M9", 33.750, 92.833],
  ["M9", 39.150, 82.166], ["M9", 39.150, 87.500], ["M9", 39.150, 92.833], ["M9", 44.550, 82.166],
  ["M9", 44.550, 87.500], ["M9", 44.550, 92.833], ["M9", 82.350, 82.166], ["M9", 82.350, 87.500],
  ["M9", 82.350, 92.833], ["M9", 87.750, 82.166], ["M9", 87.750, 87.500], ["M9", 87.750, 92.833],
  ["M9", 93.150, 82.166], ["M9", 93.150, 87.500], ["M9", 93.150, 92.833], ["M9", 130.950, 82.166],
  ["M9", 130.950, 87.500], ["M9", 130.950, 92.833], ["M9", 136.350, 82.166], ["M9", 136.350, 87.500],
  ["M9", 136.350, 92.833], ["M9", 141.750, 82.166], ["M9", 141.750, 87.500], ["M9", 141.750, 92.833],
  ["M9", 179.550, 82.166], ["M9", 179.550, 87.500], ["M9", 179.550, 92.833], ["M9", 184.950, 82.166],
  ["M9", 184.950, 87.500], ["M9", 184.950, 92.833], ["M9", 190.350, 82.166], ["M9", 190.350, 87.500],
  ["M9", 190.350, 92.833], ["M9", 233.550, 82.166], ["M9", 233.550, 87.500], ["M9", 233.550, 92.833],
  ["M9", 238.950, 82.166], ["M9", 238.950, 87.500], ["M9", 238.950, 92.833], ["M9", 244.350, 82.166],
  ["M9", 244.350, 87.500], ["M9", 244.350, 92.833], ["M9", 282.150, 82.166], ["M9", 282.150, 87.500],
  ["M9", 282.150, 92.833], ["M9", 287.550, 82.166], ["M9", 287.550, 87.500], ["M9", 287.550, 92.833],
  ["M9", 292.950, 82.166], ["M9", 292.950, 87.500], ["M9", 292.950, 92.833], ["M9", 330.750, 82.166],
  ["M9", 330.750, 87.500], ["M9", 330.750, 92.833], ["M9", 336.150, 82.166], ["M9", 336.150, 87.500],
  ["M9", 336.150, 92.833], ["M9", 341.550, 82.166], ["M9", 341.550, 87.500], ["M9", 341.550, 92.833],
  ["M9", 384.750, 82.166], ["M9", 384.750, 87.500], ["M9", 384.750, 92.833], ["M9", 390.150, 82.166],
  ["M9", 390.150, 87.500], ["M9", 390.150, 92.833], ["M9", 433.350, 82.166], ["M9", 433.350, 87.500],
  ["M9", 433.350, 92.833], ["M9", 438.750, 82.166], ["M9", 438.750, 87.500], ["M9", 438.750, 92.833],
  ["M9", 444.150, 82.166], ["M9", 444.150, 87.500], ["M9", 444.150, 92.833], ["M9", 481.950, 82.166],
  ["M9", 481.950, 87.500], ["M9", 481.950, 92.833], ["M9", 487.350, 82.166], ["M9", 487.350, 87.500],
  ["M9", 487.350, 92.833], ["M9", 492.750, 82.166], ["M9", 492.750, 87.500], ["M9", 492.750, 92.833],
  ["M9", 530.550, 82.166], ["M9", 530.550, 87.500], ["M9", 530.550, 92.833], ["M9", 535.950, 82.166],
  ["M9", 535.950, 87.500], ["M9", 535.950, 92.833], ["M9", 541.350, 82.166], ["M9", 541.350, 87.500],
  ["M9", 541.350, 92.833], ["M9", 584.550, 82.166], ["M9", 584.550, 87.500], ["M9", 584.550, 92.833],
  ["M9", 589.950, 82.166], ["M9", 589.950, 87.500], ["M9", 589.950, 92.833], ["M9", 595.350, 82.166],
  ["M9", 595.350, 87.500], ["M9", 595.350, 92.833], ["M9", 33.750, 132.166], ["M9", 33.750, 137.500],
  ["M9", 33.750, 142.833], ["M9", 39.150, 132.166], ["M9", 39.150, 137.500], ["M9", 39.150, 142.833],
  ["M9", 44.550, 132.166], ["M9", 44.550, 137.500], ["M9", 44.550, 142.833], ["M9", 82.350, 132.166],
  ["M9", 82.350, 137.500], ["M9", 82.350, 142.833], ["M9", 87.750, 132.166], ["M9", 87.750, 137.500],
  ["M9", 87.750, 142.833], ["M9", 93.150, 132.166], ["M9", 93.150, 137.500], ["M9", 93.150, 142.833],
  ["M9", 130.950, 132.166], ["M9", 130.950, 137.500], ["M9", 130.950, 142.833], ["M9", 136.350, 132.166],
  ["M9", 136.350, 137.500], ["M9", 136.350, 142.833], ["M9", 141.750, 132.166], ["M9", 141.750, 137.500],
  ["M9", 141.750, 142.833], ["M9", 179.550, 132.166], ["M9", 179.550, 137.500], ["M9", 179.550, 142.833],
  ["M9", 184.950, 132.166], ["M9", 184.950, 137.500], ["M9", 184.950, 142.833], ["M9", 190.350, 132.166],
  ["M9", 190.350, 137.500], ["M9", 190.350, 142.833], ["M9", 233.550, 132.166], ["M9", 233.550, 137.500],
  ["M9", 233.550, 142.833], ["M9", 238.950, 132.166], ["M9", 238.950, 137.500], ["M9", 238.950, 142.833],
  ["M9", 244.350, 132.166], ["M9", 244.350, 137.500], ["M9", 244.350, 142.833], ["M9", 282.150, 132.166],
  ["M9", 282.150, 137.500], ["M9", 282.150, 142.833], ["M9", 287.550, 132.166], ["M9", 287.550, 137.500],
  ["M9", 287.550, 142.833], ["M9", 292.950, 132.166], ["M9", 292.950, 137.500], ["M9", 292.950, 142.833],
  ["M9", 330.750, 132.166], ["M9", 330.750, 137.500], ["M9", 330.750, 142.833], ["M9", 336.150, 132.166],
  ["M9", 336.150, 137.500], ["M9", 336.150, 142.833], ["M9", 341.550, 132.166], ["M9", 341.550, 137.500],
  ["M9", 341.550, 142.833], ["M9", 384.750, 132.166], ["M9", 384.750, 137.500], ["M9", 384.750, 142.833],
  ["M9", 390.150, 132.166], ["M9", 390.150, 137.500], ["M9", 390.150, 142.833], ["M9", 433.350, 132.166],
  ["M9", 433.350, 137.500], ["M9", 433.350, 142.833], ["M9", 438.750, 132.166], ["M9", 438.750, 137.500],
  ["M9", 438.750, 142.833], ["M9", 444.150, 132.166], ["M9", 444.150, 137.500], ["M9", 444.150, 142.833],
  ["M9", 481.950, 132.166], ["M9", 481.950, 137.500], ["M9", 481.950, 142.833], ["M9", 487.350, 132.166],
  ["M9", 487.350, 137.500], ["M9", 487.350, 142.833], ["M9", 492.750, 132.166], ["M9", 492.750, 137.500],
  ["M9", 492.750, 142.833], ["M9", 530.550, 132.166], ["M9", 530.550, 137.500], ["M9", 530.550, 142.833],
  ["M9", 535.950, 132.166], ["M9", 535.950, 137.500], ["M9", 535.950, 142.833], ["M9", 541.350, 132.166],
  ["M9", 541.350, 137.500], ["M9", 541.350, 142.833], ["M9", 584.550, 132.166], ["M9", 584.550, 137.500],
  ["M9", 584.550, 142.833], ["M9", 589.950, 132.166], ["M9", 589.950, 137.500], ["M9", 589.950, 142.833],
  ["M9", 595.350, 132.166], ["M9", 595.350, 137.500], ["M9", 595.350, 142.833], ["M9", 33.750, 182.166],
  ["M9", 33.750, 187.500], ["M9", 33.750, 192.833], ["M9", 39.150, 182.166], ["M9", 39.150, 187.500],
  ["M9", 39.150, 192.833], ["M9", 44.550, 182.166], ["M9", 44.550, 187.500], ["M9", 44.550, 192.833],
  ["M9", 82.350, 182.166], ["M9", 82.350, 187.500], ["M9", 82.350, 192.833], ["M9", 87.750, 182.166],
  ["M9", 87.750, 187.500], ["M9", 87.750, 192.833], ["M9", 93.150, 182.166], ["M9", 93.150, 187.500],
  ["M9", 93.150, 192.833], ["M9", 130.950, 182.166], ["M9", 130.950, 187.500], ["M9", 130.950, 192.833],
  ["M9", 136.350, 182.166], ["M9", 136.350, 187.500], ["M9", 136.350, 192.833], ["M9", 141.750, 182.166],
  ["M9", 141.750, 187.500], ["M9", 141.750, 192.833], ["M9", 179.550, 182.166], ["M9", 179.550, 187.500],
  ["M9", 179.550, 192.833], ["M9", 184.950, 182.166], ["M9", 184.950, 187.500], ["M9", 184.950, 192.833],
  ["M9", 190.350, 182.166], ["M9", 190.350, 187.500], ["M9", 190.350, 192.833], ["M9", 233.550, 182.166],
  ["M9", 233.550, 187.500], ["M9", 233.550, 192.833], ["M9", 238.950, 182.166], ["M9", 238.950, 187.500],
  ["M9", 238.950, 192.833], ["M9", 244.350, 182.166], ["M9", 244.350, 187.500], ["M9", 244.350, 192.833],
  ["M9", 282.150, 182.166], ["M9", 282.150, 187.500], ["M9", 282.150, 192.833], ["M9", 287.550, 182.166],
  ["M9", 287.550, 187.500], ["M9", 287.550, 192.833], ["M9", 292.950, 182.166], ["M9", 292.950, 187.500],
  ["M9", 292.950, 192.833], ["M9", 330.750, 182.166], ["M9", 330.750, 187.500], ["M9", 330.750, 192.833],
  ["M9", 336.150, 182.166], ["M9", 336.150, 187.500], ["M9", 336.150, 192.833], ["M9", 341.550, 182.166],
  ["M9", 341.550, 187.500], ["M9", 341.550, 192.833], ["M9", 384.750, 182.166], ["M9", 384.750, 187.500],
  ["M9", 384.750, 192.833], ["M9", 390.150, 182.166], ["M9", 390.150, 187.500], ["M9", 390.150, 192.833],
  ["M9", 433.350, 182.166], ["M9", 433.350, 187.500], ["M9", 433.350, 192.833], ["M9", 438.750, 182.166],
  ["M9", 438.750, 187.500], ["M9", 438.750, 192.833], ["M9", 444.150, 182.166], ["M9", 444.150, 187.500],
  ["M9", 444.150, 192.833], ["M9", 481.950, 182.166], ["M9", 481.950, 187.500], ["M9", 481.950, 192.833],
  ["M9", 487.350, 182.166], ["M9", 487.350, 187.500], ["M9", 487.350, 192.833], ["M9", 492.750, 182.166],
  ["M9", 492.750, 187.500], ["M9", 492.750, 192.833], ["M9", 530.550, 182.166], ["M9", 530.550, 187.500],
  ["M9", 530.550, 192.833], ["M9", 535.950, 182.166], ["M9", 535.950, 187.500], ["M9", 535.950, 192.833],
  ["M9", 541.350, 182.166], ["M9", 541.350, 187.500], ["M9", 541.350, 192.833], ["M9", 584.550, 182.166],
  ["M9", 584.550, 187.500], ["M9", 584.550, 192.833], ["M9", 589.950, 182.166], ["M9", 589.950, 187.500],
  ["M9", 589.950, 192.833], ["M9", 595.350, 182.166], ["M9", 595.350, 187.500], ["M9", 595.350, 192.833],
  ["M9", 33.750, 232.166], ["M9", 33.750, 237.500], ["M9", 33.750, 242.833], ["M9", 39.150, 232.166],
  ["M9", 39.150, 237.500], ["M9", 39.150, 242.833], ["M9", 44.550, 232.166], ["M9", 44.550, 237.500],
  ["M9", 44.550, 242.833], ["M9", 82.350, 232.166], ["M9", 82.350, 237.500], ["M9", 82.350, 242.833],
  ["M9", 87.750, 232.166], ["M9", 87.750, 237.500], ["M9", 87.750, 242.833], ["M9", 93.150, 232.166],
  ["M9", 93.150, 237.500], ["M9", 93.150, 242.833], ["M9", 130.950, 232.166], ["M9", 130.950, 237.500],
  ["M9", 130.950, 242.833], ["M9", 136.350, 232.166], ["M9", 136.350, 237.500], ["M9", 136.350, 242.833],
  ["M9", 141.750, 232.166], ["M9", 141.750, 237.500], ["M9", 141.750, 242.833], ["M9", 179.550, 232.166],
  ["M9", 179.550, 237.500], ["M9", 179.550, 242.833], ["M9", 184.950, 232.166], ["M9", 184.950, 237.500],
  ["M9", 184.950, 242.833], ["M9", 190.350, 232.166], ["M9", 190.350, 237.500], ["M9", 190.350, 242.833],
  ["M9", 233.550, 232.166], ["M9", 233.550, 237.500], ["M9", 233.550, 242.833], ["M9", 238.950, 232.166],
  ["M9", 238.950, 237.500], ["M9", 238.950, 242.833], ["M9", 244.350, 232.166], ["M9", 244.350, 237.500],
  ["M9", 244.350, 242.833], ["M9", 282.150, 232.166], ["M9", 282.150, 237.500], ["M9", 282.150, 242.833],
  ["M9", 287.550, 232.166], ["M9", 287.550, 237.500], ["M9", 287.550, 242.833], ["M9", 292.950, 232.166],
  ["M9", 292.950, 237.500], ["M9", 292.950, 242.833], ["M9", 330.750, 232.166], ["M9", 330.750, 237.500],
  ["M9", 330.750, 242.833], ["M9", 336.150, 232.166], ["M9", 336.150, 237.500], ["M9", 336.150, 242.833],
  ["M9", 341.550, 232.166], ["M9", 341.550, 237.500], ["M9", 341.550, 242.833], ["M9", 384.750, 232.166],
  ["M9", 384.750, 237.500], ["M9", 384.750, 242.833], ["M9", 390.150, 232.166], ["M9", 390.150, 237.500],
  ["M9", 390.150, 242.833], ["M9", 433.350, 232.166], ["M9", 433.350, 237.500], ["M9", 433.350, 242.833],
  ["M9", 438.750, 232.166], ["M9", 438.750, 237.500], ["M9", 438.750, 242.833], ["M9", 444.150, 232.166],
  ["M9", 444.150, 237.500], ["M9", 444.150, 242.833], ["M9", 481.950, 232.166], ["M9", 481.950, 237.500],
  ["M9", 481.950, 242.833], ["M9", 487.350, 232.166], ["M9", 487.350, 237.500], ["M9", 487.350, 242.833],
  ["M9", 492.750, 232.166], ["M9", 492.750, 237.500], ["M9", 492.750, 242.833], ["M9", 530.550, 232.166],
  ["M9", 530.550, 237.500], ["M9", 530.550, 242.833], ["M9", 535.950, 232.166], ["M9", 535.950, 237.500],
  ["M9", 535.950, 242.833], ["M9", 541.350, 232.166], ["M9", 541.350, 237.500], ["M9", 541.350, 242.833],
  ["M9", 584.550, 232.166], ["M9", 584.550, 237.500], ["M9", 584.550, 242.833], ["M9", 589.950, 232.166],
  ["M9", 589.950, 237.500], ["M9", 589.950, 242.833], ["M9", 595.350, 232.166], ["M9", 595.350, 237.500],
  ["M9", 595.350, 242.833],
]
