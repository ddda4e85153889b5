include = "signoff/stash_bank.limits.toml"
design = "designs/stash_bank.json"

[files]
synth = "build/stash_bank/synth.v"
odb = "build/stash_bank/final.odb"
gds = "build/stash_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stash_bank_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/stash_bank_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stash_bank_shift.sdc"]

# Partition budget: the spine registers every signal at the source, and its wires to and from the bank
# pins take at least 600 ps (inputs) and 650 ps (outputs) of the cycle at the slow corner, more on the
# ports that the bank's SDC names; the same figures hold for the R0 and the MY instances. The insertion
# and request inputs have an early delay of 10 ps, which the spine's side of the partition budget check
# holds them to, so the least early delay here is 0.01 ns.
[[timing.port]]
name = "*"
input_ns = [0.01, 0.6]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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
