include = "signoff/rob_vault.limits.toml"
design = "designs/rob_vault.json"

[files]
synth = "build/rob_vault/1_synth.v"
odb = "build/rob_vault/final.odb"
gds = "build/rob_vault/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rob_vault.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rob_vault.scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# PORT BUDGETS
# The top's 470 ps at the die edge, widened by 30 ps because the partition's registers may be
# clocked up to 30 ps after the top's mean. A first number, to be rebudgeted from flat timing.
[[timing.port]]
name = "vault_*"
input_ns = [-0.030, 0.470]
output_ns = [0.0, 0.500]

# Every other port is on the top edge, where the partition starts its paths at 40% of the period.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, and keeps the port so that its test controls match the top's"
