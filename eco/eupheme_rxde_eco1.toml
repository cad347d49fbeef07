include = ["signoff/eupheme_rxde.limits.toml", "signoff/eupheme_rxde_eco1_frozen.toml"]
name = "eupheme_rxde-eco1"
design = "eco/eupheme_rxde_eco1.json"

# TIME-OUTS
# Each mode's timing audit traces every one of the 1,430 ports on its own, which took 54 minutes
# a mode at 155,000 cells beside the other checks, against the hour that a tool gets by default.
patience = 3

[files]
synth = "build/eupheme_rxde_eco1/1_synth.v"
def = "build/eupheme_rxde_eco1/final.def"
gds = "build/eupheme_rxde_eco1/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# OCC CLOCKS IN SHIFT
# core_clk and rx_clk keep running in shift mode for the OCC control flops alone.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# WEST OUTPUTS
# seg_ready and the drop report take the inputs' budget, since the offload engine
# registers them on rx_clk as the block registers its segments.
[[timing.port]]
name = "seg_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.570]

# RING PORTS IN TEST MODES
[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# DATA PORTS IN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib" }
model = ["tb/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_seg_fifo.data_wgray_q", "u_seg_fifo.data_rgray_q", "u_seg_fifo.desc_wgray_q", "u_seg_fifo.desc_rgray_q",
        "u_seg_fifo.u_release_mailbox.request", "u_seg_fifo.u_release_mailbox.acknowledge",
        "u_seg_fifo.u_drop_mailbox.request", "u_seg_fifo.u_drop_mailbox.acknowledge",
        "u_seg_fifo.u_peer_reset.core_request", "u_seg_fifo.u_peer_reset.core_acknowledge",
        "u_seg_fifo.u_peer_reset.rx_request", "u_seg_fifo.u_peer_reset.rx_acknowledge",
        "u_ring_node.core_request_q", "u_ring_node.rx_request_q", "u_core_regs.ack_q", "u_rx_regs.ack_q"]
reason = "Gray pointers of both segment FIFOs, and the four-phase requests and acknowledges of the release and drop mailboxes, the peer reset handshake and the ring register accesses"

[[crossing]]
scheme = "qualified"
from = ["u_seg_fifo.desc_mem", "u_seg_fifo.u_release_mailbox.held", "u_seg_fifo.u_drop_mailbox.held",
        "u_core_regs.rdata_q", "u_rx_regs.rdata_q", "u_ring_node.in_word_q"]
reason = "words held stable until the pointer or request that guards them has crossed through its synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "asynchronous resets at the pins, each entering only its own two-flop reset synchroniser"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "in test modes test_mode holds every synchronized reset inactive, so a reset pin reaches only its synchroniser flops"

[[crossing]]
scheme = "static"
from = ["occ_core_en", "occ_rx_en"]
reason = "each OCC enable is set before a test and held for the whole of it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace plain flops after the floorplan and the chains are stitched by place after global placement"


# ECO TARGETS
# The patch's cones need 316 cells (312 gates and four registers), so the ECO may add at
# most twice that. Cells of the 1.0 layout move only where the route step's repair sized
# them beyond their free sites, and R26's repair needed 417 such moves.
[[goal]]
figure = "cells_added"
max = 632

[[goal]]
figure = "cells_moved"
max = 417
