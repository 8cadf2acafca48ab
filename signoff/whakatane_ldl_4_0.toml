include = "signoff/whakatane_ldl_4_0.limits.toml"
patience = 3

# Release 4.0: release 3.2's function on the next chip's 2:3 outline, every port on the west edge
[files]
synth = "build/synth/whakatane_ldl.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The chip keeps release 3.2's ports: the same names and directions, on a new edge of a new outline
[frozen]
start = "build/release_3/build/level/pnr/final.def"
keep = ["ports"]
reason = "the derivative for the next chip keeps release 3.2's ports on a new outline"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after the first global placement"

# Scan ports carry no functional data: scan_en holds the chains off in func. Their budget there is the
# status port budget of the core clock, which the fabric chain's ports also meet.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_rx.rd_gray", "u_stream_rx.wr_gray", "u_stream_tx.rd_gray", "u_stream_tx.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, through two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_rx.ack_toggle", "core_ready", "u_fabric_reset_sync.stages"]
reason = "level or toggle handshakes (reply-done acknowledge, core out of reset, fabric reset state) through two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages", "u_link_sync.capture", "u_link_sync.q"]
modes = ["func"]
reason = "core reset port: asserted asynchronously, released through reset_sync; it also clears the fabric-state synchronizer, which must restart with both domains"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stages", "u_link_sync.capture", "u_link_sync.q"]
modes = ["func"]
reason = "fabric reset port: asserted asynchronously, released through reset_sync, and seen by the core through the fabric-state synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_stream_rx.gen_word*.stored", "u_stream_tx.gen_word*.stored"]
to = ["u_stream_rx.beat_data", "u_stream_rx.beat_keep_ok", "u_stream_rx.beat_last", "u_stream_tx.m_axis_tdata", "u_stream_tx.m_axis_tlast"]
reason = "FIFO words written a cycle before the write pointer moves and read only once the synchronized pointer shows them"



# The kit's extra rules run on one core and take over an hour at this die size; a release
# leaves them out above 10,000 cells too.
[decks]
extra_rules = false
density = false  # a plain block: the density rules apply to the chip after its fill, and TopMetal2 is chip power
