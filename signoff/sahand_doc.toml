include = "signoff/sahand_doc.limits.toml"
design = "design.json"

[files]
synth = "build/sahand_doc/synth.v"
odb = "build/sahand_doc/final.odb"
gds = "build/sahand_doc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The LEFs are the flow's run-time copies (flow/macro_views.py), which add
# antenna gate area to every input pin; the Liberty files are the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sahand_doc/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sahand_doc/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
model = "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/sahand_doc/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds"
model = "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit SRAMs set a 0.04 ns max_transition on their address and mask inputs, which no sky130hd cell meets; they are held to the SDC's 1.5 ns"

# Ring handshake: req and ack each pass a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["ring_req", "ring_ack"]
reason = "four-phase request and acknowledge between ring_clk and clk"

# The held address, direction and write data, and the held read data, are
# used only once the synchronized req or ack has been seen
[[crossing]]
scheme = "qualified"
from = ["ring_hold_address", "ring_hold_write", "ring_hold_data", "ring_ack_data", "ring_ack_error"]
reason = "held stable while req (or ack) is up; read only behind the synchronized req (or ack)"

# Asynchronous resets into their synchronizers alone. The ring node's core-ready level
# passes a second synchronizer before any other register, so nothing else is listed.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset.release_stage*", "u_ring_reset.release_stage*",
      "u_ring_node.u_core_ready.release_stage*"]
modes = ["func"]
reason = "asserted asynchronously, released through doc_reset_sync in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on ring_clk where a scan chain passes from ring_clk to clk registers"

# Scan ports, in both modes: the tester's budget at 25 MHz, which the
# specification leaves to the implementation
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]

# Shift mode keeps the functional port budgets; the specification gives none of its own
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "mv_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "rep_*"
modes = ["shift"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "every burst is 7 beats of 8 bytes, INCR, cacheable, unprivileged, from a word address, as the interface document fixes"

[[allow]]
what = "unread_input"
names = ["axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]", "axi_rlast"]
reason = "bits 63:60 of a frame-store word are zero, and the fetch engine counts the 7 beats of a burst itself"
