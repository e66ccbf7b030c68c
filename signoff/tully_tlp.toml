# ----------------------------------------------------------------
# tully_tlp.toml: sign-off configuration of the block
# ----------------------------------------------------------------

include = "signoff/tully_tlp.limits.toml"
design  = "design.json"
# The full run traces each of the 2,962 ports alone in the constraint audit
# (about 2 s a port at 184,000 cells): every tool time-out is 8 times the default.
patience = 8

[files]
synth = "build/tully_tlp/1_synth.v"
odb   = "build/tully_tlp/6_final.odb"
gds   = "build/tully_tlp/6_final.gds"

# ----------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------
# make views writes them under build/tully_tlp/views; the checksums
# stand for the netlist, the SPEF and the GDS, which are not committed

[[rebuilt]]
committed = "handoff/tully_tlp.lef"
built     = "build/tully_tlp/views/tully_tlp.lef"

[[rebuilt]]
committed = "handoff/tully_tlp_*.lib"
built     = "build/tully_tlp/views/tully_tlp_*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built     = "build/tully_tlp/views/*.sdc"

[[rebuilt]]
committed = "handoff/tully_tlp.sha256"
built     = "build/tully_tlp/views/tully_tlp.sha256"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macro_models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macro_models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macro_models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------
# Clock arrival at the RX pins
# ----------------------------------------------------------------
# Each RX lane's capture registers hang on a short branch of their own
# beside the lane's pins, apart from the elastic buffer storage that the
# same clock reaches through a second, later branch, as the
# specification's RX clocking asks (capture insertion at most 200 ps and
# skew at most 50 ps). The RX inputs are constrained at the pin against
# their clock, not at its mean arrival.

[[timing.offset]]
# Synthesis names each lane's capture_ctrl_q[0] after the write enable
# that it drives
name   = ["u_rx_lane0.capture_*", "u_rx_lane1.capture_*", "u_rx_lane0.write_enable*", "u_rx_lane1.write_enable*"]
reason = "source-synchronous capture registers on their own early branch by the RX pins, balanced among themselves, while the rest of the RX clock domain hangs on a later branch"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["cpl_hdr[104]", "cpl_hdr[105]", "cpl_hdr[106]", "cpl_hdr[107]", "cpl_hdr[108]", "cpl_hdr[109]",
         "cpl_hdr[110]", "cpl_hdr[111]", "cpl_hdr[112]", "cpl_hdr[113]", "cpl_hdr[114]", "cpl_hdr[115]",
         "cpl_hdr[116]", "cpl_hdr[117]", "cpl_hdr[118]", "cpl_hdr[119]", "cpl_hdr[120]", "cpl_hdr[121]",
         "cpl_hdr[122]", "cpl_hdr[123]", "cpl_hdr[124]", "cpl_hdr[125]", "cpl_hdr[126]", "cpl_hdr[127]"]
reason = "bytes 13 to 15 of the completion header port are ignored (Tully-TLP Interface Specification, section 1)"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]"]
reason = "memory packets take req_addr[5:0] as 0 and configuration packets ignore req_addr[2:0] (Tully-TLP Interface Specification, sections 1 and 2)"

# ----------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------
# Each RX lane's elastic buffer is the only data crossing: entries are
# written on rx_ckN and read on lclk. Its write and read pointers are Gray
# coded and cross through a two-stage synchronizer for each bit.

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0.g_pointer_sync[*].u_sync.async_in", "u_rx_lane1.g_pointer_sync[*].u_sync.async_in"]
reason = "Gray-coded elastic buffer pointers, one bit changes per entry; two stages for each bit"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane0.g_entry[*].word_q"]
to = ["lane0_beat", "lane0_ctrl", "lane0_size"]
reason = "elastic buffer words of RX lane 0, read on lclk only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane1.g_entry[*].word_q"]
to = ["lane1_beat", "lane1_ctrl", "lane1_size"]
reason = "elastic buffer words of RX lane 1, read on lclk only after the synchronized write pointer has passed them"

# Resets: each is asserted at once and released through a two-stage
# reset synchronizer in the domain that it resets

[[crossing]]
scheme = "reset"
from = ["rx_rst0_n"]
to = ["u_rx_lane0.u_read_reset.first_stage", "u_rx_lane0.u_read_reset.second_stage", "u_rx_lane0.u_write_reset.first_stage", "u_rx_lane0.u_write_reset.second_stage"]
reason = "RX lane 0 reset, released on rx_ck0 for the write side and on lclk for the read side"

[[crossing]]
scheme = "reset"
from = ["rx_rst1_n"]
to = ["u_rx_lane1.u_read_reset.first_stage", "u_rx_lane1.u_read_reset.second_stage", "u_rx_lane1.u_write_reset.first_stage", "u_rx_lane1.u_write_reset.second_stage"]
reason = "RX lane 1 reset, released on rx_ck1 for the write side and on lclk for the read side"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_lrst_sync.first_stage", "u_lrst_sync.second_stage",
      "u_req_port_sync.first_stage", "u_req_port_sync.second_stage",
      "u_cpl_port_sync.first_stage", "u_cpl_port_sync.second_stage"]
reason = "link reset to the lclk domain's reset synchronizer by the east pins and to each ready port's own synchronizer beside that port"

[[crossing]]
scheme = "reset"
from = ["rx_lane0_rst_n", "rx_lane1_rst_n"]
reason = "the lclk domain's reset copy for each RX lane, which also resets the lane's write side through the lane's rx_ckN reset synchronizer"

# Scan outputs: in the functional mode the last flop of each RX chain
# drives its scan_out port, which no functional logic reads. Which flop
# ends a chain follows the stitch by location, so each lane is named whole.

[[crossing]]
scheme = "other"
from = ["u_rx_lane0.*", "u_rx_lane1.*"]
to = ["scan_out"]
reason = "scan chain tails of the RX domains; scan_out is read by the tester in shift mode only, where scan_ck clocks every chain"
