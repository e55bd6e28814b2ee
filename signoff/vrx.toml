# WINDHOEK-VRX receive engine, flat block vrx
# Each revision's own file comes first, so that its tighter port budgets
# bind ahead of the locked entries that name the same ports.
include = ["signoff/vrx-$variant.revision.toml", "signoff/vrx.limits.toml"]
name = "vrx-$variant"
design = "design.json"

# The timing audit at the slow corner needs more than the default hour at
# 100,000 cells (run 018).
patience = 2

# ctl_clk is clk divided by two with rising edges aligned, and the SDC times
# the paths between them as ordinary one-period clk paths.
related_clocks = [["clk", "ctl_clk"]]

# base: today's pins; eco: the DMA read pins on the upper east edge
[vars]
variant = "base"

[files]
synth = "build/flow/$variant/1_synth.v"
odb = "build/flow/$variant/6_final.odb"
gds = "build/flow/$variant/6_final.gds"

# The function mode, the first, is in each revision's own file.
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's models OR each write into the old word or carry the wrong ports.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The clock gate's model, which a model read from Liberty leaves out
[sim]
models = ["tb/models/ICGx1_ASAP7_75t_L.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis, and scan_en also opens every clock gate"

[[allow]]
what = "unread_input"
names = ["rx_tkeep"]
reason = "the packet length in rx_tuser decides which bytes are valid, so the interface leaves the byte enables unused"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "static test pin for the tile's test controller; scan_en alone switches the scan muxes and the clock gates"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = [
    "dmar_cpl_data[115]", "dmar_cpl_data[116]", "dmar_cpl_data[117]", "dmar_cpl_data[118]", "dmar_cpl_data[120]", "dmar_cpl_data[121]",
    "dmar_cpl_data[122]", "dmar_cpl_data[123]", "dmar_cpl_data[124]", "dmar_cpl_data[125]", "dmar_cpl_data[126]", "dmar_cpl_data[243]",
    "dmar_cpl_data[244]", "dmar_cpl_data[245]", "dmar_cpl_data[246]", "dmar_cpl_data[248]", "dmar_cpl_data[249]", "dmar_cpl_data[250]",
    "dmar_cpl_data[251]", "dmar_cpl_data[252]", "dmar_cpl_data[253]", "dmar_cpl_data[254]", "dmar_cpl_data[371]", "dmar_cpl_data[372]",
    "dmar_cpl_data[373]", "dmar_cpl_data[374]", "dmar_cpl_data[376]", "dmar_cpl_data[377]", "dmar_cpl_data[378]", "dmar_cpl_data[379]",
    "dmar_cpl_data[380]", "dmar_cpl_data[381]", "dmar_cpl_data[382]", "dmar_cpl_data[499]", "dmar_cpl_data[500]", "dmar_cpl_data[501]",
    "dmar_cpl_data[502]", "dmar_cpl_data[504]", "dmar_cpl_data[505]", "dmar_cpl_data[506]", "dmar_cpl_data[507]", "dmar_cpl_data[508]",
    "dmar_cpl_data[509]", "dmar_cpl_data[510]"
]
reason = "flag bits 3 to 6 and 8 to 14 of each of the four packed descriptors in a completion beat are reserved by the virtio specification and carry nothing for the receive path"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["dmar_req_len[0]", "dmar_req_len[1]", "dmar_req_len[2]", "dmar_req_len[3]"]
reason = "a read asks for whole descriptors, 16 to 64 bytes, so the four low bits of its length are always 0"

# The run tracker admits a packet only with a usable buffer, so the scatter
# never sees a command of no buffers without the drop flag.
[[coverage.exclude]]
module = "vrx_scatter"
text = ["end else if (cmd_count == 3'd0) begin"]
reason = "a command without the drop flag always carries one to four buffers, because the run tracker admits a packet only when at least one window buffer is usable and otherwise drops or replays it"

# Over two million packets carry a counter into bit 21, which no run of the
# main bench reaches; this bench has no gate-level runs.
[[extra_bench]]
top = "vrx_counter_tb"
files = ["tb/vrx_counter_tb.sv"]
plusargs = ["+test=counter_carry"]
