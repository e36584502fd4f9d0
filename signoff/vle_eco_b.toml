# Revision eco_b: ECO B, the SATURATED flag, on top of ECO A
include = "signoff/vle.limits.toml"
design = "$rev/design.json"

# The revision's sources from eco/eco.mk, its flow folder, and the final database of the eco_a revision before it
[vars]
rev = "build/rev/eco_b"
flow = "build/rev/eco_b/flow"
start = "build/rev/eco_a/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/vle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vle_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$rev/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$rev/rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$rev/rtl/models/fakeram7_256x32.sv"]

# fabric to core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.channel_state[0]_reg", "u_ahb.snapshot_acknowledge_reg", "u_ahb.reset_acknowledge_reg", "u_ahb.reset_hold_reg"]
to = ["u_core_ctl.u_*_sync.first_stage_reg"]
reason = "Command request, snapshot acknowledge, core reset acknowledge and fabric reset indication are four-phase levels, each from one hclk flop into a two-flop synchronizer on core_clk"

# core to fabric handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctl.command_acknowledge_reg", "u_core_ctl.snapshot_request_reg", "u_core_ctl.reset_hold_reg", "u_core_ctl.fabric_reset_acknowledge_reg"]
to = ["u_ahb.u_*_sync.first_stage_reg"]
reason = "Command acknowledge, snapshot request, core reset indication and fabric reset acknowledge are four-phase levels, each from one core_clk flop into a two-flop synchronizer on hclk"

# command word
[[crossing]]
scheme = "qualified"
from = ["u_ahb.command[*]_reg"]
to = ["u_core_ctl.command_held[*]_reg"]
reason = "The fabric holds the command word from before its request rises until the acknowledge returns, and the core loads it only after the request has passed its synchronizer"

# status snapshot
[[crossing]]
scheme = "qualified"
from = ["u_core_ctl.snapshot[*]_reg"]
to = ["u_ahb.status_*_reg"]
reason = "The core holds the snapshot while its request is high, and the fabric loads it only after the request has passed its synchronizer"

# Reset pins in functional mode. Shift holds both resets released by case analysis, so it needs no entry
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.async_stage[*]_reg"]
modes = ["func"]
reason = "The core reset pin asserts asynchronously, and its synchronizer releases it on core_clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.async_stage[*]_reg"]
modes = ["func"]
reason = "The fabric reset pin asserts asynchronously, and its synchronizer releases it on hclk"

# scan ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops and chains are added after synthesis. In the RTL scan_in is unread, scan_out is tied low and scan_en reaches only the clock gates' test enable, and scan_en is low in functional operation"

# read data bits that are zero in every register
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[9]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[15]"]
reason = "Bits 9, 11, 12, 13 and 15 are reserved or zero in every readable register, the ID value included, so their read data flops always load 0"

# HTRANS bit 0
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ differ only in bit 0 and both start a transfer, while IDLE and BUSY both get the zero wait state OKAY, so the slave decodes bit 1 alone"

# power workload, the steady window of the sustained stream
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# coverage exclusions
[[coverage.exclude]]
module = "vle_sfu_rom"
text = ["default: word = '0;"]
reason = "The table select takes only the five table codes 0 to 4 (RCP, RSQ even, RSQ odd, LOG2, EXP2), so the codes 5 to 7 of its three bits never occur"

[[coverage.exclude]]
module = "vle_sfu"
text = ["end else if (result_max) begin"]
reason = "No argument rounds past the largest FP24 value outside the special cases: RCP gives at most 2^126, RSQ 2^63 and LOG2 128, every EXP2 argument below 128 stays below it (all of them run through the model), and arguments of 128 or more take the special case"

# frozen since the eco_a revision
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # new flops, sinks of existing clock leaves
    "u_core_ctl.snapshot[34]_reg", "u_core_ctl.saturated_reg", "u_ahb.status_saturated_reg"
]
reason = "ECO B adds the SATURATED flag, its bit of the status snapshot and the fabric's copy of it. The first two join existing core_clk leaves and the third an hclk leaf, each on a scan chain of its own clock"

# the specification's ECO limit: at most 300 instances added or moved
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300
