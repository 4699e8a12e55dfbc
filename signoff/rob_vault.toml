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
# One entry a port group and mode, as the SDCs write them after the one rebudget on flat timing
# (Port budget record, New budgets).

[[timing.port]]
name = ["vault_alloc_valid", "vault_alloc_header*", "vault_cpl_*"]
modes = ["func"]
input_ns = [-0.030, 0.547]

[[timing.port]]
name = ["vault_alloc_valid", "vault_alloc_header*", "vault_cpl_*"]
modes = ["scan_shift"]
input_ns = [-0.026, 6.729]

[[timing.port]]
name = ["vault_ready", "vault_alloc_slot*", "vault_credit", "vault_credit_link*"]
modes = ["func"]
output_ns = [-0.017, 0.687]

[[timing.port]]
name = ["vault_ready", "vault_alloc_slot*", "vault_credit", "vault_credit_link*"]
modes = ["scan_shift"]
output_ns = [-0.021, 6.858]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [-0.010, 0.788]
output_ns = [-0.010, 0.788]

[[timing.port]]
name = ["out_*"]
modes = ["scan_shift"]
input_ns = [-0.015, 5.200]
output_ns = [-0.015, 5.200]

[[timing.port]]
name = ["tag_credit*"]
modes = ["func"]
input_ns = [-0.002, 0.606]

[[timing.port]]
name = ["tag_credit*"]
modes = ["scan_shift"]
input_ns = [-0.007, 5.018]

[[timing.port]]
name = ["cfg_*", "stat_*"]
modes = ["func"]
input_ns = [0.013, 0.696]
output_ns = [0.013, 0.696]

[[timing.port]]
name = ["cfg_*", "stat_*"]
modes = ["scan_shift"]
input_ns = [0.008, 5.108]
output_ns = [0.008, 5.108]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.070, 0.701]

[[timing.port]]
name = ["core_rst_n"]
modes = ["scan_shift"]
input_ns = [0.065, 5.113]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.001, 0.762]
output_ns = [-0.001, 0.762]

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.002, 6.875]
output_ns = [0.002, 6.875]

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
