# Revision eco_a: ECO A, round-robin issue select
include = "signoff/vle.limits.toml"
design = "$rev/design.json"

# The revision's sources from eco/eco.mk, its flow folder, and the final database of the base revision before it
[vars]
rev = "build/rev/eco_a"
flow = "build/rev/eco_a/flow"
start = "build/flow"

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

# frozen since the base revision
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # new flops, sinks of existing clock leaves
    "u_seq.u_issue.last_issued[0]_reg", "u_seq.u_issue.last_issued[1]_reg", "u_seq.u_issue.last_issued[2]_reg",
    # gates that the patch left without loads, removed
    "_072430_", "_090812_", "_107451_", "_107453_", "_107454_", "_107455_", "_107466_", "_107467_", "_107468_",
    "_108536_", "_108537_", "_108538_", "_108539_", "_108541_", "_108543_", "_108544_", "_108545_", "_108546_",
    "_108547_", "_108551_", "_108552_", "_108553_", "_108554_", "_108559_", "_108560_", "_108561_", "_108567_",
    "_108573_", "_108580_", "_108591_", "_108594_", "_108598_", "_108601_", "_108602_", "_108603_", "_108604_",
    "_108611_", "_108613_", "_108628_", "_108633_", "_108635_", "_108636_", "_108639_", "_108644_", "_108645_",
    "_108646_", "_108647_", "_108648_", "_108649_", "_108650_", "_108651_", "_108652_", "_108751_", "_108752_",
    "_108766_", "_108767_", "_108779_", "_108780_", "_108784_", "_108785_", "_108789_", "_108790_", "_108794_",
    "_108795_", "_108859_", "_108865_", "_108866_", "_108867_", "_108868_", "_108869_", "_108870_", "_108871_",
    "_108872_", "_108919_", "_108921_", "_108922_", "_108923_", "_108924_", "_108925_", "_108926_", "_108961_",
    "_108962_", "_108963_", "_108964_", "_108965_", "_108968_", "_108969_", "_108970_", "_108971_", "_108972_",
    "_108973_", "_108974_", "_108977_", "_108978_", "_108979_", "_108981_", "_108982_", "_108983_", "_108984_",
    "_108987_", "_108988_", "_108990_", "_108991_", "_108992_", "_108998_", "_108999_", "_109000_", "_109001_",
    "_109009_", "_109010_", "_109011_", "_109012_", "_109013_", "_109014_", "_109015_", "_109016_", "_111137_",
    "_111138_", "_111162_", "_111163_", "_111166_", "_111167_", "_111168_", "_122057_", "_122071_", "_122079_",
    "_122083_", "_122229_", "_122230_", "_122270_", "_122307_", "_122308_", "_122309_", "_122858_", "_122863_",
    "_122864_", "_126389_", "_126851_", "_128998_", "_129273_", "_129274_", "_129275_", "_129319_", "_129320_",
    "_129321_", "_129322_", "_129323_", "_129324_", "_129325_", "_129334_", "_129335_", "_129336_", "_129340_",
    "_129347_", "_129376_", "_129377_", "_129378_", "_129382_", "_129383_", "_129384_", "_129385_", "_129386_",
    "_129387_", "_129388_", "place6196", "place6714", "place6715", "place7299", "place7300",
    # moved by legalization after timing repair made them wider
    "_090810_", "_128838_", "_129358_"
]
reason = "ECO A adds the three flops that hold the last issued slot, and they join existing core_clk leaves and core_clk scan chains. The round-robin select leaves 386 gates of the fixed-priority select without loads. Of these, 217 are reused in place for new gates and the other 169 are removed, so that they load no live net. Timing repair upsized three old cells on the new select paths, and legalization moved them"

# the specification's ECO limit: at most 300 instances added or moved
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300
