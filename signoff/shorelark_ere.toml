# Shorelark-ERE sign-off configuration

include = "signoff/shorelark_ere.limits.toml"
design = "design.json"

# The block has about 100,000 instances: give every tool three times its usual time
patience = 3

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/synth/shorelark_ere.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Leave out the kit's extra DRC rules, which a release of a block of over 10,000 cells leaves out too. They
# run in a copy of this configuration with only this key changed (make drc-extra, drc-extra-respin).
[decks]
extra_rules = false

# the stream keeps its 3-bit byte count, but payloads are whole 4-byte words
[[allow]]
what = "unread_input"
names = ["p0_dma_tx_empty[0]", "p0_dma_tx_empty[1]", "p1_dma_tx_empty[0]", "p1_dma_tx_empty[1]"]
reason = "empty is 0 or 4 on dma_tx, as payloads are multiples of 4 bytes, so only its bit 2 is read"

# the ring node and the register file meet through a four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.access_acknowledge", "u_registers.access_alive", "u_ring_node.access_request"]
reason = "request, acknowledge and the other side's reset status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.request_data"]
reason = "held by the ring node from before it raises the request until the acknowledge returns, under a load enable of flops that reset to 0, and taken by the register file on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_error", "u_registers.access_read_data"]
to = ["u_ring_node.response_error", "u_ring_node.response_data"]
reason = "held by the register file from before it raises the acknowledge until the request falls, loaded only on the synchronized request with an armed flop that resets to 0, and taken by the ring node on the synchronized acknowledge"

# each reset is released through a two-flop synchronizer of its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_clk.sync_stage1", "u_reset_sync_clk.sync_stage2"]
modes = ["func"]
reason = "asserted at once and released on the second clk edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.sync_stage1", "u_reset_sync_ring.sync_stage2"]
modes = ["func"]
reason = "asserted at once and released on the second ring_clk edge"

# in shift mode the tester owns both resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode hands both resets past their synchronizers straight to every flop, so that the tester owns them in this mode; with scan_en free here, every flop's reset pin is searched"

# hand-off views that integration takes, rebuilt by make views
[[rebuilt]]
committed = "views/base/shorelark_ere.lef"
built = "build/views/base/shorelark_ere.lef"

[[rebuilt]]
committed = "views/base/shorelark_ere_*.lib"
built = "build/views/base/shorelark_ere_*.lib"

[[rebuilt]]
committed = "views/base/shorelark_ere_*.sdc"
built = "build/views/base/shorelark_ere_*.sdc"

# faults of the bench's window step (doc/verification.rst, The window step), each failing its window run
[[fault]]
patch = "tests/cases/faults/request_stage.patch"
fails = "bench:run/test=window"

[[fault]]
patch = "tests/cases/faults/event_stage.patch"
fails = "bench:run/test=window"
