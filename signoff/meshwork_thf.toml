# Meshwork-THF sign-off configuration: the flat block at its base revision
include = "signoff/meshwork_thf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/meshwork_thf/1_synth.v"
odb = "build/meshwork_thf/6_final.odb"
gds = "build/meshwork_thf/6_final.gds"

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
from = ["cfg.commit_request", "cfg.snapshot_request", "cfg.commit_acknowledge", "cfg.snapshot_acknowledge"]
to = ["cfg.commit_request_sync_stage.sync_stage1", "cfg.snapshot_request_sync_stage.sync_stage1", "ring.commit_acknowledge_sync_stage.sync_stage1", "ring.snapshot_acknowledge_sync_stage.sync_stage1"]
reason = "request and acknowledge levels of the commit and snapshot handshakes, each through a two-flop synchronizer in the receiving domain; the synchronizer flops are cleared by that domain's synchronized reset"

[[crossing]]
scheme = "qualified"
from = ["cfg.shadow_config", "cfg.shadow_flush"]
to = ["cfg.staged_config", "cfg.flush_request"]
reason = "the ring side writes no shadow register while a commit is pending, and the clk side copies them once, on the rising phase of the synchronized commit request; a ring reset, which clears them, reaches the clk side first and blocks the copy"

[[crossing]]
scheme = "qualified"
from = ["cfg.snapshot_tile_count", "cfg.snapshot_temporal_count", "cfg.snapshot_spatial_count", "cfg.snapshot_unfilled_count", "cfg.snapshot_status"]
to = ["ring.tile_count", "ring.temporal_count", "ring.spatial_count", "ring.unfilled_count", "ring.status"]
reason = "the clk side loads the snapshot registers as it raises the acknowledge and holds them until the next request; outside reset the ring side's clock gate opens only when the synchronized acknowledge meets its own request"
