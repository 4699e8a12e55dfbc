include = "signoff/tanager_rob.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tanager_rob/1_synth.v"
odb = "build/tanager_rob/final.odb"
gds = "build/tanager_rob/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tanager_rob.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tanager_rob.scan_shift.sdc"]

[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n", "fabric_rst_n", "test_mode", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["vault*", "scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rsp_*", "tag*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ahb_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "rob_vault"
lef = "build/tanager_rob/abstract/rob_vault.lef"
gds = "build/rob_vault/final.gds"
lib = { slow = "build/tanager_rob/abstract/rob_vault_placed_SS.lib", typical = "build/tanager_rob/abstract/rob_vault_placed_TT.lib", fast = "build/tanager_rob/abstract/rob_vault_placed_FF.lib" }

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

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the AHB-Lite slave decodes every beat on its own and takes no protection attributes"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on NONSEQ or SEQ, which bit 1 alone tells from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CONTROL is the only writable register and holds four bits"

[[crossing]]
scheme = "synchroniser"
from = ["config_sync.request", "status_sync.request"]
reason = "each handshake's request is a level that sync_2ff takes into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["config_sync.acknowledge", "status_sync.acknowledge"]
reason = "each handshake's acknowledge is a level that sync_2ff takes back into the sending domain"

[[crossing]]
scheme = "synchroniser"
from = ["reset_control.partition*.reset_stages*"]
reason = "the core reset pipeline's last stage tells the fabric domain through sync_2ff that the core is out of reset"

[[crossing]]
scheme = "qualified"
from = ["config_sync.data", "status_sync.snapshot"]
reason = "handshake data is held from before the request rises until the acknowledge returns, and is captured only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "both resets are asserted without a clock and released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives reset straight into the flops and holds it through shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL ties scan_out low"
