include = "signoff/gallatin_tu.limits.toml"
design = "design.json"

# 120,000 cells: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/synth/gallatin_tu.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

# the late ECO stage swaps threshold voltages in the routed database of the
# ECO stage, inside the frozen outline and pins; it saves that database with
# the nets that bore a cell's name renamed apart (5_eco_named.odb) before it
# changes anything
[frozen]
start = "build/pnr/5_eco_named.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "threshold voltage swaps for the reprice result inputs and a setup margin at SS are made in the routed database"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["tick_data[0]", "tick_data[1]", "tick_data[2]", "tick_data[3]", "tick_data[4]"]
reason = "bits 4:0 of a tick are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ are both transfers and IDLE and BUSY both are not, so only htrans[1] decides"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in scan shift every scanned flop takes its scan input, so the synchronous resets are out of the data path; the reset synchronizer cells are outside the chains and the tester holds both resets inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through each domain's two-flop reset synchronizer"

# table handshake
[[crossing]]
scheme = "synchroniser"
from = ["crossing.request_reg"]
reason = "table request, hclk to clk, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["crossing.acknowledge_reg"]
reason = "table acknowledgement, clk to hclk, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset.second"]
reason = "compute reset status read by the AHB side, clk to hclk, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["crossing.access_*_reg"]
reason = "address, write flag and write data of a table access, loaded with the request and held until it is acknowledged; used on clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["crossing.reply_*_reg"]
reason = "read data and error flag of a table access, loaded with the acknowledgement and held until the next request; loaded on hclk only when the synchronized acknowledgement is seen"

# scan, inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_en selects the scan inputs and is held 0 in functional mode"

# coverage
[[coverage.exclude]]
module = "tu_underlying_table"
text = ["default: access_rdata = 32'd0;"]
reason = "the AHB side raises a table request only for a mapped register (offsets 0x00 to 0x18 of an underlying), so the register index of a table access is never 7; the access fields load only with a request, and the read mux sees index 7 at most from their state before the first access"

# enable checks, in a second bench because the main one stops at the ports and also runs on the netlists
[[extra_bench]]
top = "tu_tb"
files = ["tb/tu_tb.sv", "tb/tu_enable_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=arith", "+test=queue", "+test=collide", "+test=bankburst", "+test=ahb", "+test=sweep", "+test=starve", "+test=random", "+test=reset_clk", "+test=reset_ahb", "+test=reset_both"]
