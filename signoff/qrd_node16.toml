include = "signoff/qrd_node16.limits.toml"
design = "designs/qrd_node16.json"

[files]
synth = "build/qrd_node16/synth.v"
def = "build/qrd_node16/final.def"
gds = "build/qrd_node16/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrd_node.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrd_node.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "qrd_tile"
lef = "build/qrd_tile/views/qrd_tile.lef"
gds = "build/qrd_tile/final.gds"
lib = { slow = "build/qrd_tile/views/qrd_tile_ss.lib", typical = "build/qrd_tile/views/qrd_tile_tt.lib", fast = "build/qrd_tile/views/qrd_tile_ff.lib" }
report = "build/signoff-tile/report.json"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another, or into or out of a tile"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave never inserts a wait state and always answers OKAY (interface specification, Node ports)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
  "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
  "ahb_hwdata[30]", "ahb_hwdata[31]",
  "est_data[230]", "est_data[231]", "est_data[232]", "est_data[233]", "est_data[234]",
  "est_data[235]", "est_data[236]", "est_data[237]", "est_data[238]", "est_data[239]",
  "est_data[240]", "est_data[241]", "est_data[242]", "est_data[243]", "est_data[244]",
  "est_data[245]", "est_data[246]", "est_data[247]", "est_data[248]", "est_data[249]",
  "est_data[250]", "est_data[251]", "est_data[252]", "est_data[253]", "est_data[254]",
  "est_data[255]"]
reason = "haddr[1:0] and hsize are ignored and every access is a full word, no register field lies above bit 14, htrans[0] only tells SEQ from NONSEQ, and estimator row bits 255:230 are ignored (interface specification, Register map and Estimator row format)"

[[inserted]]
hold = { scan_en = 0, "qrd_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis, through the tiles' own scan inputs"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, passes one two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_core_ctl.u_fabric_sync.stage1"]
reason = "the fabric reset is seen in the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_csr.*"]
reason = "hresetn is deasserted synchronously to hclk and resets the fabric side's registers as a synchronous input of that domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctl.config_ack", "u_core_ctl.status_request", "u_csr.config_request", "u_csr.status_ack"]
reason = "requests and acknowledges of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.reset_n[6]"]
reason = "the synchronized core reset is seen on the fabric side through a two-flop synchronizer (STATUS.CORE_RESET)"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctl.status_data"]
to = ["u_csr.snapshot"]
reason = "the status snapshot is held while its request is synchronized into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_csr.config_data"]
to = ["u_core_ctl.flush", "u_core_ctl.head_d", "u_core_ctl.head_mode", "u_core_ctl.running",
  "u_core_ctl.sat_count", "u_core_ctl.format_errors", "u_core_ctl.dup_rows", "u_core_ctl.out_count"]
reason = "the configuration word is held while its request is synchronized into clk; the counters take its clear bit only with the synchronized request"

# bumps of 16 um on a 43.2 um grid for each rail, VSS offset from VDD by
# 16.2 um across and 21.6 um up, so that each pad stands between two straps of
# its own rail and a VDD row runs over the centres of the upper tile row. each
# bump feeds the M9 straps under its pad every 2 um.
[power]
workload = "test=workload"
macro_mw.fakeram7_64x256 = 3.0
# begin bump sources, written by flow/node/bumps.py
sources.VDD = []
sources.VSS = []
# end bump sources
