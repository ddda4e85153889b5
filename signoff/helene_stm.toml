include = ["signoff/helene_stm.limits.toml", "signoff/helene_stm.bumps.toml"]
design = "designs/helene_stm.json"
patience = 4.0

[files]
synth = "build/helene_stm/synth.v"
odb = "build/helene_stm/final.odb"
gds = "build/helene_stm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/helene_stm_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/helene_stm_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/helene_stm_shift.sdc"]

# Ports that the specification gives no budget (scan, BIST pins) and every port in scan
# shift; the specification's entries for fill, write-back, lookup and AHB bind first.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "stash_bank"
lef = "build/stash_bank/stash_bank.lef"
gds = "build/stash_bank/final.gds"
lib = { slow = "build/stash_bank/stash_bank_SS.lib", fast = "build/stash_bank/stash_bank_FF.lib", typical = "build/stash_bank/stash_bank_TT.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports only"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "outside reset pins, each synchronized by two flops in its own domain, in every mode"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
reason = "test controller pin, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req_reg", "cfg_ack_reg", "sts_req_reg", "sts_ack_reg"]
reason = "requests and acknowledges of the configuration and status handshakes, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["cfg_data[*]_reg"]
to = ["gate_en_reg", "overflow_en_reg", "threshold[*]_reg"]
reason = "configuration word held by the fabric side from its request until the acknowledge; the core loads it when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["sts_data[*]_reg"]
reason = "status word held by the core from its request until the acknowledge; the fabric loads it when the synchronized request arrives"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read-data bits that every register reads as 0: the identification word has 0 there and no other register is that wide"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers every word transfer alike, so only htrans[1] (idle or busy against a transfer) is needed"
