include = "signoff/dir_slice_spec.limits.toml"
design = "design_spec.json"
patience = 4

# CI measures the die area on a spec database that it builds (-D odb=...).
[vars]
odb = "build/spec/flow/results/6_final.odb"

[files]
synth = "build/spec/flow/results/1_synth.v"
odb = "$odb"
gds = "build/spec/flow/results/6_final.gds"

# FROZEN FROM BASE
# make rebuilds the base revision's final database before this revision is signed off.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "top places base and spec in one slot, so spec keeps the base outline and every pin's shape, edge and order"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched during layout"

# POWER
[power]
workload = "test=workload,seed=1"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_32x46 = 0.5

# PORTS THAT THE LIMITS LEAVE TO THE PROJECT
# Scan ports carry no data in func, where scan_en is held low; they keep the west edge budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Shift mode keeps the functional budgets against the 10 ns shift clock.
[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and scan enable come from buffers of the same size as the data ports.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"
# STRUCTURE
# Reserved header bits and fields that a message does not use are driven 0 and ignored, as the
# interface gives them.
[[allow]]
what = "constant_output"
names = [
  "mesh_out_fwd_hdr[39]", "mesh_out_fwd_hdr[40]", "mesh_out_fwd_hdr[41]", "mesh_out_fwd_hdr[78]", "mesh_out_fwd_hdr[79]", "mesh_out_fwd_hdr[80]",
  "mesh_out_fwd_hdr[81]", "mesh_out_fwd_hdr[82]", "mesh_out_fwd_hdr[83]", "mesh_out_fwd_hdr[84]", "mesh_out_fwd_hdr[85]", "mesh_out_fwd_hdr[86]",
  "mesh_out_fwd_hdr[87]", "mesh_out_fwd_hdr[88]", "mesh_out_fwd_hdr[89]", "mesh_out_fwd_hdr[90]", "mesh_out_fwd_hdr[91]", "mesh_out_fwd_hdr[92]",
  "mesh_out_fwd_hdr[93]", "mesh_out_fwd_hdr[94]", "mesh_out_fwd_hdr[95]", "mesh_out_fwd_hdr[96]", "mesh_out_fwd_hdr[97]", "mesh_out_fwd_hdr[98]",
  "mesh_out_fwd_hdr[99]", "mesh_out_fwd_hdr[100]", "mesh_out_fwd_hdr[101]", "mesh_out_fwd_hdr[102]", "mesh_out_fwd_hdr[103]", "mesh_out_fwd_hdr[104]",
  "mesh_out_fwd_hdr[105]", "mesh_out_fwd_hdr[106]", "mesh_out_fwd_hdr[107]", "mesh_out_fwd_hdr[108]", "mesh_out_fwd_hdr[109]", "mesh_out_fwd_hdr[110]",
  "mesh_out_fwd_hdr[111]", "mesh_out_fwd_hdr[112]", "mesh_out_fwd_hdr[113]", "mesh_out_fwd_hdr[114]", "mesh_out_fwd_hdr[115]", "mesh_out_fwd_hdr[116]",
  "mesh_out_fwd_hdr[117]", "mesh_out_fwd_hdr[118]", "mesh_out_fwd_hdr[119]", "mesh_out_fwd_hdr[120]", "mesh_out_fwd_hdr[121]", "mesh_out_fwd_hdr[122]",
  "mesh_out_fwd_hdr[123]", "mesh_out_fwd_hdr[124]", "mesh_out_fwd_hdr[125]", "mesh_out_fwd_hdr[126]", "mesh_out_fwd_hdr[127]", "mesh_out_rsp_hdr[39]",
  "mesh_out_rsp_hdr[40]", "mesh_out_rsp_hdr[41]", "mesh_out_rsp_hdr[78]", "mesh_out_rsp_hdr[79]", "mesh_out_rsp_hdr[80]", "mesh_out_rsp_hdr[81]",
  "mesh_out_rsp_hdr[82]", "mesh_out_rsp_hdr[83]", "mesh_out_rsp_hdr[84]", "mesh_out_rsp_hdr[85]", "mesh_out_rsp_hdr[86]", "mesh_out_rsp_hdr[87]",
  "mesh_out_rsp_hdr[88]", "mesh_out_rsp_hdr[89]", "mesh_out_rsp_hdr[90]", "mesh_out_rsp_hdr[91]", "mesh_out_rsp_hdr[92]", "mesh_out_rsp_hdr[93]",
  "mesh_out_rsp_hdr[94]", "mesh_out_rsp_hdr[95]", "mesh_out_rsp_hdr[96]", "mesh_out_rsp_hdr[97]", "mesh_out_rsp_hdr[98]", "mesh_out_rsp_hdr[99]",
  "mesh_out_rsp_hdr[100]", "mesh_out_rsp_hdr[101]", "mesh_out_rsp_hdr[102]", "mesh_out_rsp_hdr[103]", "mesh_out_rsp_hdr[104]", "mesh_out_rsp_hdr[105]",
  "mesh_out_rsp_hdr[106]", "mesh_out_rsp_hdr[107]", "mesh_out_rsp_hdr[108]", "mesh_out_rsp_hdr[109]", "mesh_out_rsp_hdr[110]", "mesh_out_rsp_hdr[111]",
  "mesh_out_rsp_hdr[112]", "mesh_out_rsp_hdr[113]", "mesh_out_rsp_hdr[114]", "mesh_out_rsp_hdr[115]", "mesh_out_rsp_hdr[116]", "mesh_out_rsp_hdr[117]",
  "mesh_out_rsp_hdr[118]", "mesh_out_rsp_hdr[119]", "mesh_out_rsp_hdr[120]", "mesh_out_rsp_hdr[121]", "mesh_out_rsp_hdr[122]", "mesh_out_rsp_hdr[123]",
  "mesh_out_rsp_hdr[124]", "mesh_out_rsp_hdr[125]", "mesh_out_rsp_hdr[126]", "mesh_out_rsp_hdr[127]", "mesh_out_dat_hdr[33]", "mesh_out_dat_hdr[34]",
  "mesh_out_dat_hdr[35]", "mesh_out_dat_hdr[36]", "mesh_out_dat_hdr[37]", "mesh_out_dat_hdr[38]", "mesh_out_dat_hdr[39]", "mesh_out_dat_hdr[40]",
  "mesh_out_dat_hdr[41]", "mesh_out_dat_hdr[78]", "mesh_out_dat_hdr[79]", "mesh_out_dat_hdr[80]", "mesh_out_dat_hdr[81]", "mesh_out_dat_hdr[82]",
  "mesh_out_dat_hdr[83]", "mesh_out_dat_hdr[84]", "mesh_out_dat_hdr[85]", "mesh_out_dat_hdr[86]", "mesh_out_dat_hdr[87]", "mesh_out_dat_hdr[88]",
  "mesh_out_dat_hdr[89]", "mesh_out_dat_hdr[90]", "mesh_out_dat_hdr[91]", "mesh_out_dat_hdr[92]", "mesh_out_dat_hdr[93]", "mesh_out_dat_hdr[94]",
  "mesh_out_dat_hdr[95]", "mesh_out_dat_hdr[96]", "mesh_out_dat_hdr[97]", "mesh_out_dat_hdr[98]", "mesh_out_dat_hdr[99]", "mesh_out_dat_hdr[100]",
  "mesh_out_dat_hdr[101]", "mesh_out_dat_hdr[102]", "mesh_out_dat_hdr[103]", "mesh_out_dat_hdr[104]", "mesh_out_dat_hdr[105]", "mesh_out_dat_hdr[106]",
  "mesh_out_dat_hdr[107]", "mesh_out_dat_hdr[108]", "mesh_out_dat_hdr[109]", "mesh_out_dat_hdr[110]", "mesh_out_dat_hdr[111]", "mesh_out_dat_hdr[112]",
  "mesh_out_dat_hdr[113]", "mesh_out_dat_hdr[114]", "mesh_out_dat_hdr[115]", "mesh_out_dat_hdr[116]", "mesh_out_dat_hdr[117]", "mesh_out_dat_hdr[118]",
  "mesh_out_dat_hdr[119]", "mesh_out_dat_hdr[120]", "mesh_out_dat_hdr[121]", "mesh_out_dat_hdr[122]", "mesh_out_dat_hdr[123]", "mesh_out_dat_hdr[124]",
  "mesh_out_dat_hdr[125]", "mesh_out_dat_hdr[126]", "mesh_out_dat_hdr[127]",
]
reason = "reserved header bits, and the home field, which fills do not carry"

[[allow]]
what = "unread_input"
names = [
  "mesh_in_req_hdr[12]", "mesh_in_req_hdr[13]", "mesh_in_req_hdr[14]", "mesh_in_req_hdr[15]", "mesh_in_req_hdr[16]", "mesh_in_req_hdr[17]",
  "mesh_in_req_hdr[18]", "mesh_in_req_hdr[19]", "mesh_in_req_hdr[33]", "mesh_in_req_hdr[34]", "mesh_in_req_hdr[35]", "mesh_in_req_hdr[36]",
  "mesh_in_req_hdr[37]", "mesh_in_req_hdr[38]", "mesh_in_req_hdr[39]", "mesh_in_req_hdr[40]", "mesh_in_req_hdr[41]", "mesh_in_req_hdr[42]",
  "mesh_in_req_hdr[43]", "mesh_in_req_hdr[44]", "mesh_in_req_hdr[45]", "mesh_in_req_hdr[78]", "mesh_in_req_hdr[79]", "mesh_in_req_hdr[80]",
  "mesh_in_req_hdr[81]", "mesh_in_req_hdr[82]", "mesh_in_req_hdr[83]", "mesh_in_req_hdr[84]", "mesh_in_req_hdr[85]", "mesh_in_req_hdr[86]",
  "mesh_in_req_hdr[87]", "mesh_in_req_hdr[88]", "mesh_in_req_hdr[89]", "mesh_in_req_hdr[90]", "mesh_in_req_hdr[91]", "mesh_in_req_hdr[92]",
  "mesh_in_req_hdr[93]", "mesh_in_req_hdr[94]", "mesh_in_req_hdr[95]", "mesh_in_req_hdr[96]", "mesh_in_req_hdr[97]", "mesh_in_req_hdr[98]",
  "mesh_in_req_hdr[99]", "mesh_in_req_hdr[100]", "mesh_in_req_hdr[101]", "mesh_in_req_hdr[102]", "mesh_in_req_hdr[103]", "mesh_in_req_hdr[104]",
  "mesh_in_req_hdr[105]", "mesh_in_req_hdr[106]", "mesh_in_req_hdr[107]", "mesh_in_req_hdr[108]", "mesh_in_req_hdr[109]", "mesh_in_req_hdr[110]",
  "mesh_in_req_hdr[111]", "mesh_in_req_hdr[112]", "mesh_in_req_hdr[113]", "mesh_in_req_hdr[114]", "mesh_in_req_hdr[115]", "mesh_in_req_hdr[116]",
  "mesh_in_req_hdr[117]", "mesh_in_req_hdr[118]", "mesh_in_req_hdr[119]", "mesh_in_req_hdr[120]", "mesh_in_req_hdr[121]", "mesh_in_req_hdr[122]",
  "mesh_in_req_hdr[123]", "mesh_in_req_hdr[124]", "mesh_in_req_hdr[125]", "mesh_in_req_hdr[126]", "mesh_in_req_hdr[127]",
]
reason = "a request's dst and home fields, the slice-select bits PA[9:6] and reserved bits are ignored"

[[allow]]
what = "unread_input"
names = [
  "mesh_in_rsp_hdr[12]", "mesh_in_rsp_hdr[13]", "mesh_in_rsp_hdr[14]", "mesh_in_rsp_hdr[15]", "mesh_in_rsp_hdr[16]", "mesh_in_rsp_hdr[17]",
  "mesh_in_rsp_hdr[18]", "mesh_in_rsp_hdr[19]", "mesh_in_rsp_hdr[20]", "mesh_in_rsp_hdr[21]", "mesh_in_rsp_hdr[22]", "mesh_in_rsp_hdr[23]",
  "mesh_in_rsp_hdr[24]", "mesh_in_rsp_hdr[25]", "mesh_in_rsp_hdr[26]", "mesh_in_rsp_hdr[27]", "mesh_in_rsp_hdr[28]", "mesh_in_rsp_hdr[29]",
  "mesh_in_rsp_hdr[30]", "mesh_in_rsp_hdr[31]", "mesh_in_rsp_hdr[32]", "mesh_in_rsp_hdr[39]", "mesh_in_rsp_hdr[40]", "mesh_in_rsp_hdr[41]",
  "mesh_in_rsp_hdr[42]", "mesh_in_rsp_hdr[43]", "mesh_in_rsp_hdr[44]", "mesh_in_rsp_hdr[45]", "mesh_in_rsp_hdr[46]", "mesh_in_rsp_hdr[47]",
  "mesh_in_rsp_hdr[48]", "mesh_in_rsp_hdr[49]", "mesh_in_rsp_hdr[50]", "mesh_in_rsp_hdr[51]", "mesh_in_rsp_hdr[52]", "mesh_in_rsp_hdr[53]",
  "mesh_in_rsp_hdr[54]", "mesh_in_rsp_hdr[55]", "mesh_in_rsp_hdr[56]", "mesh_in_rsp_hdr[57]", "mesh_in_rsp_hdr[58]", "mesh_in_rsp_hdr[59]",
  "mesh_in_rsp_hdr[60]", "mesh_in_rsp_hdr[61]", "mesh_in_rsp_hdr[62]", "mesh_in_rsp_hdr[63]", "mesh_in_rsp_hdr[64]", "mesh_in_rsp_hdr[65]",
  "mesh_in_rsp_hdr[66]", "mesh_in_rsp_hdr[67]", "mesh_in_rsp_hdr[68]", "mesh_in_rsp_hdr[69]", "mesh_in_rsp_hdr[70]", "mesh_in_rsp_hdr[71]",
  "mesh_in_rsp_hdr[72]", "mesh_in_rsp_hdr[73]", "mesh_in_rsp_hdr[74]", "mesh_in_rsp_hdr[75]", "mesh_in_rsp_hdr[76]", "mesh_in_rsp_hdr[77]",
  "mesh_in_rsp_hdr[78]", "mesh_in_rsp_hdr[79]", "mesh_in_rsp_hdr[80]", "mesh_in_rsp_hdr[81]", "mesh_in_rsp_hdr[82]", "mesh_in_rsp_hdr[83]",
  "mesh_in_rsp_hdr[84]", "mesh_in_rsp_hdr[85]", "mesh_in_rsp_hdr[86]", "mesh_in_rsp_hdr[87]", "mesh_in_rsp_hdr[88]", "mesh_in_rsp_hdr[89]",
  "mesh_in_rsp_hdr[90]", "mesh_in_rsp_hdr[91]", "mesh_in_rsp_hdr[92]", "mesh_in_rsp_hdr[93]", "mesh_in_rsp_hdr[94]", "mesh_in_rsp_hdr[95]",
  "mesh_in_rsp_hdr[96]", "mesh_in_rsp_hdr[97]", "mesh_in_rsp_hdr[98]", "mesh_in_rsp_hdr[99]", "mesh_in_rsp_hdr[100]", "mesh_in_rsp_hdr[101]",
  "mesh_in_rsp_hdr[102]", "mesh_in_rsp_hdr[103]", "mesh_in_rsp_hdr[104]", "mesh_in_rsp_hdr[105]", "mesh_in_rsp_hdr[106]", "mesh_in_rsp_hdr[107]",
  "mesh_in_rsp_hdr[108]", "mesh_in_rsp_hdr[109]", "mesh_in_rsp_hdr[110]", "mesh_in_rsp_hdr[111]", "mesh_in_rsp_hdr[112]", "mesh_in_rsp_hdr[113]",
  "mesh_in_rsp_hdr[114]", "mesh_in_rsp_hdr[115]", "mesh_in_rsp_hdr[116]", "mesh_in_rsp_hdr[117]", "mesh_in_rsp_hdr[118]", "mesh_in_rsp_hdr[119]",
  "mesh_in_rsp_hdr[120]", "mesh_in_rsp_hdr[121]", "mesh_in_rsp_hdr[122]", "mesh_in_rsp_hdr[123]", "mesh_in_rsp_hdr[124]", "mesh_in_rsp_hdr[125]",
  "mesh_in_rsp_hdr[126]", "mesh_in_rsp_hdr[127]",
]
reason = "an acknowledgement is matched by its home field and source; dst, txn, revision, pa and reserved bits are ignored"

[[allow]]
what = "unread_input"
names = [
  "mesh_in_dat_hdr[12]", "mesh_in_dat_hdr[13]", "mesh_in_dat_hdr[14]", "mesh_in_dat_hdr[15]", "mesh_in_dat_hdr[16]", "mesh_in_dat_hdr[17]",
  "mesh_in_dat_hdr[18]", "mesh_in_dat_hdr[19]", "mesh_in_dat_hdr[20]", "mesh_in_dat_hdr[21]", "mesh_in_dat_hdr[22]", "mesh_in_dat_hdr[23]",
  "mesh_in_dat_hdr[24]", "mesh_in_dat_hdr[25]", "mesh_in_dat_hdr[26]", "mesh_in_dat_hdr[27]", "mesh_in_dat_hdr[28]", "mesh_in_dat_hdr[29]",
  "mesh_in_dat_hdr[30]", "mesh_in_dat_hdr[31]", "mesh_in_dat_hdr[32]", "mesh_in_dat_hdr[39]", "mesh_in_dat_hdr[40]", "mesh_in_dat_hdr[41]", "mesh_in_dat_hdr[42]", "mesh_in_dat_hdr[43]",
  "mesh_in_dat_hdr[44]", "mesh_in_dat_hdr[45]", "mesh_in_dat_hdr[46]", "mesh_in_dat_hdr[47]", "mesh_in_dat_hdr[48]", "mesh_in_dat_hdr[49]",
  "mesh_in_dat_hdr[50]", "mesh_in_dat_hdr[51]", "mesh_in_dat_hdr[52]", "mesh_in_dat_hdr[53]", "mesh_in_dat_hdr[54]", "mesh_in_dat_hdr[55]",
  "mesh_in_dat_hdr[56]", "mesh_in_dat_hdr[57]", "mesh_in_dat_hdr[58]", "mesh_in_dat_hdr[59]", "mesh_in_dat_hdr[60]", "mesh_in_dat_hdr[61]",
  "mesh_in_dat_hdr[62]", "mesh_in_dat_hdr[63]", "mesh_in_dat_hdr[64]", "mesh_in_dat_hdr[65]", "mesh_in_dat_hdr[66]", "mesh_in_dat_hdr[67]",
  "mesh_in_dat_hdr[68]", "mesh_in_dat_hdr[69]", "mesh_in_dat_hdr[70]", "mesh_in_dat_hdr[71]", "mesh_in_dat_hdr[72]", "mesh_in_dat_hdr[73]",
  "mesh_in_dat_hdr[74]", "mesh_in_dat_hdr[75]", "mesh_in_dat_hdr[76]", "mesh_in_dat_hdr[77]", "mesh_in_dat_hdr[78]", "mesh_in_dat_hdr[79]",
  "mesh_in_dat_hdr[80]", "mesh_in_dat_hdr[81]", "mesh_in_dat_hdr[82]", "mesh_in_dat_hdr[83]", "mesh_in_dat_hdr[84]", "mesh_in_dat_hdr[85]",
  "mesh_in_dat_hdr[86]", "mesh_in_dat_hdr[87]", "mesh_in_dat_hdr[88]", "mesh_in_dat_hdr[89]", "mesh_in_dat_hdr[90]", "mesh_in_dat_hdr[91]",
  "mesh_in_dat_hdr[92]", "mesh_in_dat_hdr[93]", "mesh_in_dat_hdr[94]", "mesh_in_dat_hdr[95]", "mesh_in_dat_hdr[96]", "mesh_in_dat_hdr[97]",
  "mesh_in_dat_hdr[98]", "mesh_in_dat_hdr[99]", "mesh_in_dat_hdr[100]", "mesh_in_dat_hdr[101]", "mesh_in_dat_hdr[102]", "mesh_in_dat_hdr[103]",
  "mesh_in_dat_hdr[104]", "mesh_in_dat_hdr[105]", "mesh_in_dat_hdr[106]", "mesh_in_dat_hdr[107]", "mesh_in_dat_hdr[108]", "mesh_in_dat_hdr[109]",
  "mesh_in_dat_hdr[110]", "mesh_in_dat_hdr[111]", "mesh_in_dat_hdr[112]", "mesh_in_dat_hdr[113]", "mesh_in_dat_hdr[114]", "mesh_in_dat_hdr[115]",
  "mesh_in_dat_hdr[116]", "mesh_in_dat_hdr[117]", "mesh_in_dat_hdr[118]", "mesh_in_dat_hdr[119]", "mesh_in_dat_hdr[120]", "mesh_in_dat_hdr[121]",
  "mesh_in_dat_hdr[122]", "mesh_in_dat_hdr[123]", "mesh_in_dat_hdr[124]", "mesh_in_dat_hdr[125]", "mesh_in_dat_hdr[126]", "mesh_in_dat_hdr[127]",
]
reason = "data is matched by its kind, source and home; dst, txn, revision, pa and reserved bits are ignored"

# CROSSINGS
# The ring and the core talk through four request and acknowledge handshakes. Each toggle crosses
# through a two-flop synchronizer, and the data beside it is held while its request is high.
[[crossing]]
scheme = "synchroniser"
from = ["registers.snapshot_request", "registers.config_request", "registers.clear_request", "registers.snapshot_acknowledge", "registers.config_acknowledge", "registers.clear_acknowledge", "registers.configured"]
reason = "handshake requests and acknowledges between ring_clk and clk, and the core's configured flag"

[[crossing]]
scheme = "qualified"
from = ["registers.snapshot_select"]
to = ["registers.snapshot_value"]
reason = "held by the ring while snapshot_request is high; the core loads snapshot_value when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["registers.config_value"]
to = ["registers.slice_id"]
reason = "held by the ring while config_request is high; the core loads slice_id when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["registers.snapshot_value"]
to = ["node.reply_data"]
reason = "held by the core while snapshot_acknowledge is high; the ring reads it when the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, synchronized by core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset, synchronized by ring_reset"

# COVERAGE
[[coverage.exclude]]
module = "pending_table"
text = ["end else if (retire_load) begin"]
reason = "an active retire port always frees, reads a link or hands over, so retire_load is high whenever retire_link_read is low"

[[coverage.exclude]]
module = "ring_node"
text = ["default: state <= PASS;"]
reason = "node_state_t uses three of its four codes, and no input reaches the fourth"
