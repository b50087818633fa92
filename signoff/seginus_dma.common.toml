# Seginus-dma sign-off settings of both levels

[[mode]]
name = "func"
sdc = ["constraints/seginus_dma.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seginus_dma.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by location during layout"

# Clock domain crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.acknowledge", "u_cfg_cross.need", "u_cfg_cross.request", "u_event_cross.gen_event[*].reference", "u_event_cross.gen_event[*].toggle", "u_status_cross.acknowledge", "u_status_cross.request"]
reason = "request and acknowledge of the held-data handshakes and the event toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_flag", "fabric_reset_flag"]
reason = "each domain's reset state crosses to the other as a level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_cross.held"]
to = ["u_status_cross.status_copy"]
reason = "counters and status held stable while the synchronized request loads them"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.held_return", "u_cfg_cross.held_offsets", "u_cfg_cross.held_offsets_valid", "u_cfg_cross.held_generation"]
to = ["u_cfg_cross.return_req", "u_cfg_cross.offsets", "u_cfg_cross.cfg_ready", "u_cfg_cross.need", "u_cfg_cross.core_generation"]
reason = "configuration and reset generation held stable while the synchronized request loads them into the core"

# Inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = ["pa_ack[25]", "pa_ack[26]", "pa_ack[27]", "pa_ack[44]", "pa_ack[45]", "pa_ack[46]", "pa_ack[47]", "pa_ack[48]", "pa_ack[49]", "pa_ack[50]", "pa_ack[51]", "pa_ack[52]", "pa_ack[53]", "pa_ack[54]", "pa_ack[55]", "pa_ack[56]", "pa_ack[57]", "pa_ack[58]", "pa_ack[59]", "pa_ack[60]", "pa_ack[61]", "pa_ack[62]", "pa_ack[63]", "aa_ack[25]", "aa_ack[26]", "aa_ack[27]", "aa_ack[44]", "aa_ack[45]", "aa_ack[46]", "aa_ack[47]", "aa_ack[48]", "aa_ack[49]", "aa_ack[50]", "aa_ack[51]", "aa_ack[52]", "aa_ack[53]", "aa_ack[54]", "aa_ack[55]", "aa_ack[56]", "aa_ack[57]", "aa_ack[58]", "aa_ack[59]", "aa_ack[60]", "aa_ack[61]", "aa_ack[62]", "aa_ack[63]", "in_header[71]", "hsize", "hburst", "hprot", "hmastlock", "haddr[0]", "haddr[1]", "htrans[0]"]
reason = "reserved bits of the acknowledgment and ingress header formats, and the AHB-Lite attributes and byte address bits that the register target ignores, as the interface specification states"
