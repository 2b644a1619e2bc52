include = "signoff/orb.limits.toml"
design = "design.json"

[files]
synth = "build/orb/synth/orb_top.v"
odb = "build/orb/final/orb_top.odb"
gds = "build/orb/final/orb_top.gds"

[[mode]]
name = "func"
sdc = ["flow/orb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/orb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# Scan ports in functional mode: scan_en holds every flop on its functional
# input, so a scan input reaches no register, and a scan output follows the
# last flop of its chain, which only the tester reads. They keep 40% of the
# period outside on each side, as the shift mode's scan ports do.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# activity of the workload's sustained window gives the power figures
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# AXI4 fields that the block holds constant (interface description, AXI4 use):
# INCR bursts of 16 bytes a beat starting on 16-byte boundaries (address bits
# 3:0 always 0, since bases and strides are multiples of 16), at most 16
# beats, read IDs 0 and 1, write ID 0, and fixed lock, cache, protection and
# QoS values.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
  "m_axi_arburst", "m_axi_arcache", "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]",
  "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arlock",
  "m_axi_arprot", "m_axi_arqos", "m_axi_arsize", "m_axi_awburst", "m_axi_awcache", "m_axi_awid",
  "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awlock",
  "m_axi_awprot", "m_axi_awqos", "m_axi_awsize"]
reason = "AXI4 fields held constant by the interface description: INCR bursts of 16-byte beats on 16-byte boundaries, at most 16 beats, read IDs 0 and 1 only, one write ID"

# Response IDs that carry no information: one write ID, and read IDs 0 and 1.
[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid[1]", "m_axi_rid[2]", "m_axi_rid[3]"]
reason = "the block issues one write ID and read IDs 0 and 1, so only rid[0] tells the responses apart (interface description, AXI4 use)"

# clock domain crossings (specification, section Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_seq.u_port.core_ack", "u_seq.u_port.core_refuse", "u_seq.u_port.settle_q[0]"]
reason = "four-phase handshake: request, acknowledge, the core's refusal flag and its ready flag (the first settle register, core_ready), each through a two-flop orb_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta_q", "u_rst_sync.sync_q"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through orb_rst_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.meta_q", "u_ring_rst_sync.sync_q"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through orb_rst_sync"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.ring_reset"]
reason = "the ring side's synchronised reset, which the core watches through a two-flop orb_sync to drop its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_desc", "u_ring_node.ring_push"]
reason = "descriptor holding registers, loaded only while the request is low and read by the core only after the synchronised request edge"

[[crossing]]
scheme = "qualified"
from = ["u_seq.u_port.core_code", "u_seq.u_port.core_data"]
reason = "response holding registers, loaded only while the acknowledge is low and read by the ring node only after the synchronised acknowledge edge"

# Register bits that synthesis removed, merged with others or recoded, so
# that the final netlist has no flip-flop of their name or one whose bits
# are coded otherwise: core_code[1] always equals core_code[0] (answer codes
# 0 and 3) and is merged with it; m_axi_rready has the next state of
# m_axi_bready and is merged with it (the port is driven from that
# register); cross_q[33:31] leave the word at the next 4-bit left shift and
# nothing else reads them; two bits of the BRIEF rotation register
# (rotation_q[2], rotation_q[28]), two bits of the resampler's pick register
# (pick_q[15:14]) and the distributor's segment row have no flip-flop of
# their name, their logic rebuilt by Yosys and ABC. Yosys recodes the state
# machines of the candidate writer, its quota divider's step counter, the
# list controller, the distributor and the sequencer, and the sequencer's
# queue count and read index, and keeps the sequencer's level as the level
# field of its context output (ctx[205:203]); the netlist holds registers of
# those names with other codes or widths. It turns the distributor's
# clear_last_q, loaded from a case table, into the read register of a ROM
# without a name (proc_rom). The list is the RTL check's registers without a
# partner on a scan-stage database of commit 01b6355; with it the check
# passed on the scan-stage database of commit 909ee9e. What they feed is
# compared by the random runs from reset.
[[retimed]]
registers = ["core_code[1]", "m_axi_rready", "u_backend.u_orient.cross_q[33]", "u_backend.u_orient.cross_q[32]",
  "u_backend.u_orient.cross_q[31]", "u_backend.u_brief.rotation_q[2]", "u_backend.u_brief.rotation_q[28]",
  "u_frontend.u_resample.pick_q[14]", "u_frontend.u_resample.pick_q[15]",
  "u_lists.u_distrib.seg_row_q*", "u_lists.u_distrib.state_q*", "u_lists.u_distrib.clear_last_q*",
  "u_lists.u_cand_wr.state_q*", "u_lists.u_cand_wr.u_quota.step_q*", "u_lists.u_ctrl.state_q*",
  "u_seq.state_q*", "u_seq.count_q*", "u_seq.rd_select_q*", "ctx[203]", "ctx[204]", "ctx[205]"]
reason = "synthesis removed these register bits, merged them with others, recoded the state machines and counters or turned a register into a ROM read register; the synthesised netlist has none of their names, or registers of the same name with another code"
