# ============================================================================
# blackbuck_md.toml
# Sign-off configuration of the flat Blackbuck-MD block
# ============================================================================

include  = "signoff/blackbuck_md.limits.toml"
design   = "design.json"
# About 115,000 placed cells: every tool gets three times its time-out.
patience = 3

# A trial run on an earlier stage's database: -D stage=place
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/$stage.odb"
gds   = "build/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/blackbuck_md.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/blackbuck_md.shift.sdc"]

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the flow after synthesis"

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch between the clk flops and the pclk flops of scan chain 7"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[17]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]",
          "apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]",
          "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register of the map has these bits, and reserved bits read 0"

[[allow]]
what   = "constant_output"
names  = ["dec_data[31]", "dec_data[95]", "dec_data[127]"]
reason = "bit 31 of every vector entry and bits 31 and 127 of the header beat are 0 by the beat format"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
          "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field reaches above bit 16, and reserved bits ignore writes"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset, asserted at once and released two edges later in clk and in pclk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
reason = "APB reset, asserted at once and released two edges later in pclk"

# The chains are restitched by clock leaf after the tree, which picks the
# last pclk flop of chain 7, so this entry follows the layout. It comes
# first, so that the qualified entry below does not take the same flop.
[[crossing]]
scheme = "other"
from   = ["u_apb_bridge.apb_pready_reg"]
to     = ["scan_out"]
reason = "last pclk flop of scan chain 7; scan_out carries data only in shift mode, where both clocks run in phase from the tester"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req_reg", "u_regs.ack_reg"]
reason = "APB request into clk and its acknowledgement back into pclk, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.req_write_reg", "u_apb_bridge.req_addr[*]_reg", "u_apb_bridge.req_wdata[*]_reg"]
reason = "held stable by the bridge from before the request rises until the acknowledgement returns; the register block loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata[*]_reg"]
reason = "held by the register block while the acknowledgement is high; the bridge loads them on the synchronized acknowledgement"

