# Meshwork-THF sign-off configuration: the compact derivative meshwork_thf_compact, revision 2's
# function (ECO 1 and ECO 2 in its RTL, from the patched copy that make writes) synthesized, placed and
# routed afresh on a 3:2 die a quarter smaller than the base's
include = "signoff/meshwork_thf_compact.limits.toml"
design = "eco/eco2/design.json"
patience = 4

[files]
synth = "build/meshwork_thf_compact/1_synth.v"
odb = "build/meshwork_thf_compact/6_final.odb"
gds = "build/meshwork_thf_compact/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/meshwork_thf.func.sdc", "constraints/meshwork_thf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meshwork_thf.shift.sdc", "constraints/meshwork_thf.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["core_reset_sync.sync_stage1", "core_reset_ring_sync.sync_stage1", "ring_reset_sync.sync_stage1", "ring_reset_core_sync.sync_stage1"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in both clock domains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["core_reset_sync.sync_stage1", "core_reset_ring_sync.sync_stage1", "ring_reset_sync.sync_stage1", "ring_reset_core_sync.sync_stage1"]
modes = ["shift"]
reason = "the first stages stay out of the scan chains, so in shift the pins still reach only them, and the second stages load their scan inputs"

[[crossing]]
scheme = "synchroniser"
from = ["ring.commit_request", "ring.snapshot_request", "cfg.commit_acknowledge", "cfg.snapshot_acknowledge"]
to = ["cfg.commit_request_sync_stage.sync_stage1", "cfg.snapshot_request_sync_stage.sync_stage1", "ring.commit_acknowledge_sync_stage.sync_stage1", "ring.snapshot_acknowledge_sync_stage.sync_stage1"]
reason = "request and acknowledge levels of the commit and snapshot handshakes, each through a two-flop synchronizer in the receiving domain; the synchronizer flops are cleared by that domain's synchronized reset"

[[crossing]]
scheme = "qualified"
from = ["ring.shadow_config", "ring.shadow_flush"]
to = ["cfg.staged_config", "cfg.flush_request"]
reason = "the ring side writes no shadow register while a commit is pending, and the clk side copies them once, on the rising phase of the synchronized commit request; a ring reset, which clears them, reaches the clk side first and blocks the copy"

[[crossing]]
scheme = "qualified"
from = ["cfg.snapshot_tile_count", "cfg.snapshot_temporal_count", "cfg.snapshot_spatial_count", "cfg.snapshot_unfilled_count", "cfg.snapshot_status"]
to = ["ring.tile_count", "ring.temporal_count", "ring.spatial_count", "ring.unfilled_count", "ring.status"]
reason = "the clk side loads the snapshot registers as it raises the acknowledge and holds them until the next request; outside reset the ring side's clock gate opens only when the synchronized acknowledge meets its own request"

# Link words carry 50 bits (RGB, depth, confidence) in 64-bit fields; the interface fixes bits 63:50
# of every written word at zero and leaves them unread in every refill word.
[[allow]]
what = "constant_output"
names = [
  "wb_data[50]", "wb_data[51]", "wb_data[52]", "wb_data[53]", "wb_data[54]", "wb_data[55]", "wb_data[56]",
  "wb_data[57]", "wb_data[58]", "wb_data[59]", "wb_data[60]", "wb_data[61]", "wb_data[62]", "wb_data[63]",
  "wb_data[114]", "wb_data[115]", "wb_data[116]", "wb_data[117]", "wb_data[118]", "wb_data[119]", "wb_data[120]",
  "wb_data[121]", "wb_data[122]", "wb_data[123]", "wb_data[124]", "wb_data[125]", "wb_data[126]", "wb_data[127]",
  "wb_data[178]", "wb_data[179]", "wb_data[180]", "wb_data[181]", "wb_data[182]", "wb_data[183]", "wb_data[184]",
  "wb_data[185]", "wb_data[186]", "wb_data[187]", "wb_data[188]", "wb_data[189]", "wb_data[190]", "wb_data[191]",
  "wb_data[242]", "wb_data[243]", "wb_data[244]", "wb_data[245]", "wb_data[246]", "wb_data[247]", "wb_data[248]",
  "wb_data[249]", "wb_data[250]", "wb_data[251]", "wb_data[252]", "wb_data[253]", "wb_data[254]", "wb_data[255]",
  "wb_data[306]", "wb_data[307]", "wb_data[308]", "wb_data[309]", "wb_data[310]", "wb_data[311]", "wb_data[312]",
  "wb_data[313]", "wb_data[314]", "wb_data[315]", "wb_data[316]", "wb_data[317]", "wb_data[318]", "wb_data[319]",
  "wb_data[370]", "wb_data[371]", "wb_data[372]", "wb_data[373]", "wb_data[374]", "wb_data[375]", "wb_data[376]",
  "wb_data[377]", "wb_data[378]", "wb_data[379]", "wb_data[380]", "wb_data[381]", "wb_data[382]", "wb_data[383]",
  "wb_data[434]", "wb_data[435]", "wb_data[436]", "wb_data[437]", "wb_data[438]", "wb_data[439]", "wb_data[440]",
  "wb_data[441]", "wb_data[442]", "wb_data[443]", "wb_data[444]", "wb_data[445]", "wb_data[446]", "wb_data[447]",
  "wb_data[498]", "wb_data[499]", "wb_data[500]", "wb_data[501]", "wb_data[502]", "wb_data[503]", "wb_data[504]",
  "wb_data[505]", "wb_data[506]", "wb_data[507]", "wb_data[508]", "wb_data[509]", "wb_data[510]", "wb_data[511]",
]
reason = "bits 63:50 of each write-back word are zero by the interface"

[[allow]]
what = "unread_input"
names = [
  "rf_data[50]", "rf_data[51]", "rf_data[52]", "rf_data[53]", "rf_data[54]", "rf_data[55]", "rf_data[56]",
  "rf_data[57]", "rf_data[58]", "rf_data[59]", "rf_data[60]", "rf_data[61]", "rf_data[62]", "rf_data[63]",
  "rf_data[114]", "rf_data[115]", "rf_data[116]", "rf_data[117]", "rf_data[118]", "rf_data[119]", "rf_data[120]",
  "rf_data[121]", "rf_data[122]", "rf_data[123]", "rf_data[124]", "rf_data[125]", "rf_data[126]", "rf_data[127]",
  "rf_data[178]", "rf_data[179]", "rf_data[180]", "rf_data[181]", "rf_data[182]", "rf_data[183]", "rf_data[184]",
  "rf_data[185]", "rf_data[186]", "rf_data[187]", "rf_data[188]", "rf_data[189]", "rf_data[190]", "rf_data[191]",
  "rf_data[242]", "rf_data[243]", "rf_data[244]", "rf_data[245]", "rf_data[246]", "rf_data[247]", "rf_data[248]",
  "rf_data[249]", "rf_data[250]", "rf_data[251]", "rf_data[252]", "rf_data[253]", "rf_data[254]", "rf_data[255]",
  "rf_data[306]", "rf_data[307]", "rf_data[308]", "rf_data[309]", "rf_data[310]", "rf_data[311]", "rf_data[312]",
  "rf_data[313]", "rf_data[314]", "rf_data[315]", "rf_data[316]", "rf_data[317]", "rf_data[318]", "rf_data[319]",
  "rf_data[370]", "rf_data[371]", "rf_data[372]", "rf_data[373]", "rf_data[374]", "rf_data[375]", "rf_data[376]",
  "rf_data[377]", "rf_data[378]", "rf_data[379]", "rf_data[380]", "rf_data[381]", "rf_data[382]", "rf_data[383]",
  "rf_data[434]", "rf_data[435]", "rf_data[436]", "rf_data[437]", "rf_data[438]", "rf_data[439]", "rf_data[440]",
  "rf_data[441]", "rf_data[442]", "rf_data[443]", "rf_data[444]", "rf_data[445]", "rf_data[446]", "rf_data[447]",
  "rf_data[498]", "rf_data[499]", "rf_data[500]", "rf_data[501]", "rf_data[502]", "rf_data[503]", "rf_data[504]",
  "rf_data[505]", "rf_data[506]", "rf_data[507]", "rf_data[508]", "rf_data[509]", "rf_data[510]", "rf_data[511]",
]
reason = "bits 63:50 of each refill word are unused by the interface"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[47]", "s_axis_tdata[95]"]
reason = "bit 47 of each 48-bit input pixel is zero and ignored by the interface"
