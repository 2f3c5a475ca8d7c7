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

# port budgets after the rebudget from flat timing, as the tile constraints document derives
# them; the constraint sets give the same numbers, and flat timing of top-19 holds every one
# of them in all eight places, in both modes at SS and FF

[[timing.port]]
name = ["sample_data*", "sample_valid"]
modes = ["func"]
input_ns = [0.01, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.01, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sync_tick", "sync_apply"]
modes = ["func"]
input_ns = [0.01, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sample_rst_n"]
modes = ["func"]
input_ns = [0.015, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]"]
modes = ["func"]
input_ns = [0.03, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [-0.05, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]"]
modes = ["func"]
output_ns = [0.06, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cfg_sel", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.075, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_ns = [0.045, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in[2]"]
modes = ["func"]
input_ns = [0.03, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["func"]
output_ns = [0.01, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out[2]"]
modes = ["func"]
output_ns = [-0.01, 1.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sample_data*", "sample_valid"]
modes = ["shift"]
input_ns = [0.015, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.015, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sync_tick", "sync_apply"]
modes = ["shift"]
input_ns = [0.015, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sample_rst_n"]
modes = ["shift"]
input_ns = [0.015, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]"]
modes = ["shift"]
input_ns = [0.03, 4.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [-0.055, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]"]
modes = ["shift"]
output_ns = [0.06, 4.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cfg_sel", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.055, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fabric_rst_n"]
modes = ["shift"]
input_ns = [0.045, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in[2]"]
modes = ["shift"]
input_ns = [0.02, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cfg_rdata*"]
modes = ["shift"]
output_ns = [0, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_out[2]"]
modes = ["shift"]
output_ns = [0, 4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every other port
[[timing.port]]
name = ["*"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clock-domain crossings, as the specification's staged settings and status describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_bank_control.current_bank", "u_bank_control.next_known", "u_bank_control.switch_pending", "u_mac.frame_live"]
reason = "status levels of the sample domain (current bank, bank known, switch pending, live), each through its own two-stage synchronizer into the fabric domain, where the configuration port reads them"

[[crossing]]
scheme = "reset"
from = ["sample_reset_state"]
reason = "the sample domain's reset, registered once on sample_clk, reaches the fabric domain only through its own two-stage synchronizer, as the status bit sample_reset"

[[crossing]]
scheme = "static"
from = ["u_config.commit_delay", "u_config.commit_enable", "u_config.commit_phase", "u_config.commit_step"]
reason = "the committed set changes only in the apply handshake, while the sample side holds its acknowledge, and the sample domain uses it only at the sync_apply tick, at least one frame after the commit; the NCO's registers that add the committed phase and step in every cycle are read only at that tick, when they have long settled"
