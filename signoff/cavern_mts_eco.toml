# Release 1.4, the null closing beat as a metal-only change on the layout of release 1.3
include = ["signoff/cavern_mts_eco.limits.toml", "$feed"]
design = "eco/design.json"
patience = 3

# Supply feed points, from flow/power_feed.py; an analysis can name another file
[vars]
feed = "signoff/cavern_mts.feed.toml"

# The patched copy and the ECO's own layout
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 1.3's hold goal holds for the change too: the top level's flat
# timing reads hold inside the block 4 to 6 ps worse than the block alone.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# A metal-only change: no cell is added, removed, resized or moved, fill
# included, and only the change's own nets are routed again (eco/nets of
# the ECO build, 73 on release 1.3's layout).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 73

# The start is release 1.3's final layout, fill included, rebuilt by make
# and compared with its sign-off record before the change is made.
[frozen]
start = "build/cavern_mts/final.def"
keep = [
  "base_layers",  # the masks below the metal are ordered, so every cell and fill cell stays where it is
  "placement",    # no cell of release 1.3 is moved or removed
  "pins",         # the top level has the block's pin shapes in its own layout
  "pin_order",    # and its pin edges and order in its floorplan
  "outline",      # die and core are the top level's slot
  "clock_tree",   # the tree's cells, places and sinks are those that release 1.3's timing views and hold margins rest on
]

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axis_row_tdata"]
reason = "row bits 255:164 and the reserved record bits 127:97 are zero by the interface"

[[allow]]
what = "unread_input"
names = ["s_axis_trace_tdata", "ahb_htrans"]
reason = "reserved record bits 127:97 and 255:225 are ignored; htrans[0] does not change an AHB-Lite slave's answer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata"]
reason = "bits of a written word that no register field holds are ignored"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous reset pin of the core, synchronized in the core domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1"]
reason = "asynchronous reset pin of the register side, synchronized in the fabric domain"

[[crossing]]
scheme = "reset"
from = ["core_rst"]
reason = "the core's reset level, shown in STATUS.CORE_RESET"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_ack", "u_cdc.config_request", "u_cdc.snapshot_ack", "u_cdc.snapshot_request", "u_cdc.cfg_valid"]
reason = "four-phase handshakes of the configuration and the status snapshot, and the core's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_config"]
to = ["u_cdc.cfg_inj_bit", "u_cdc.cfg_inj_en", "u_cdc.cfg_inj_index"]
reason = "held configuration, stable while the configuration request is high, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_error", "u_cdc.held_chunk_count", "u_cdc.held_row_count", "u_cdc.held_busy"]
to = ["u_cdc.snap_err", "u_cdc.snap_chunk_count", "u_cdc.snap_row_count", "u_cdc.snap_busy"]
reason = "held snapshot, stable while the acknowledge is high, taken on the synchronized acknowledge"
