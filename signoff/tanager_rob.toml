include = "signoff/tanager_rob.limits.toml"
design = "design.json"
patience = 3

[vars]
vault_views = "build/rob_vault/views"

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

# POWER
# Bumps on M9 every 50 um for each rail, each pad as points along the strap under it
# (flow/tanager_rob/bumps.tcl).
[power]
sources.VDD = [
    ["M9", 51.696, 40.360],
    ["M9", 51.696, 43.860],
    ["M9", 51.696, 47.360],
    ["M9", 51.696, 50.860],
    ["M9", 51.696, 54.360],
    ["M9", 51.696, 90.360],
    ["M9", 51.696, 93.860],
    ["M9", 51.696, 97.360],
    ["M9", 51.696, 100.860],
    ["M9", 51.696, 104.360],
    ["M9", 94.896, 40.360],
    ["M9", 94.896, 43.860],
    ["M9", 94.896, 47.360],
    ["M9", 94.896, 50.860],
    ["M9", 94.896, 54.360],
    ["M9", 94.896, 90.360],
    ["M9", 94.896, 93.860],
    ["M9", 94.896, 97.360],
    ["M9", 94.896, 100.860],
    ["M9", 94.896, 104.360],
    ["M9", 138.096, 40.360],
    ["M9", 138.096, 43.860],
    ["M9", 138.096, 47.360],
    ["M9", 138.096, 50.860],
    ["M9", 138.096, 54.360],
    ["M9", 138.096, 90.360],
    ["M9", 138.096, 93.860],
    ["M9", 138.096, 97.360],
    ["M9", 138.096, 100.860],
    ["M9", 138.096, 104.360],
    ["M9", 202.896, 40.360],
    ["M9", 202.896, 43.860],
    ["M9", 202.896, 47.360],
    ["M9", 202.896, 50.860],
    ["M9", 202.896, 54.360],
    ["M9", 202.896, 90.360],
    ["M9", 202.896, 93.860],
    ["M9", 202.896, 97.360],
    ["M9", 202.896, 100.860],
    ["M9", 202.896, 104.360],
    ["M9", 246.096, 40.360],
    ["M9", 246.096, 43.860],
    ["M9", 246.096, 47.360],
    ["M9", 246.096, 50.860],
    ["M9", 246.096, 54.360],
    ["M9", 246.096, 90.360],
    ["M9", 246.096, 93.860],
    ["M9", 246.096, 97.360],
    ["M9", 246.096, 100.860],
    ["M9", 246.096, 104.360],
    ["M9", 289.296, 40.360],
    ["M9", 289.296, 43.860],
    ["M9", 289.296, 47.360],
    ["M9", 289.296, 50.860],
    ["M9", 289.296, 54.360],
    ["M9", 289.296, 90.360],
    ["M9", 289.296, 93.860],
    ["M9", 289.296, 97.360],
    ["M9", 289.296, 100.860],
    ["M9", 289.296, 104.360],
    ["M9", 354.096, 40.360],
    ["M9", 354.096, 43.860],
    ["M9", 354.096, 47.360],
    ["M9", 354.096, 50.860],
    ["M9", 354.096, 54.360],
    ["M9", 354.096, 90.360],
    ["M9", 354.096, 93.860],
    ["M9", 354.096, 97.360],
    ["M9", 354.096, 100.860],
    ["M9", 354.096, 104.360],
    ["M9", 397.296, 40.360],
    ["M9", 397.296, 43.860],
    ["M9", 397.296, 47.360],
    ["M9", 397.296, 50.860],
    ["M9", 397.296, 54.360],
    ["M9", 397.296, 90.360],
    ["M9", 397.296, 93.860],
    ["M9", 397.296, 97.360],
    ["M9", 397.296, 100.860],
    ["M9", 397.296, 104.360],
    ["M9", 440.496, 40.360],
    ["M9", 440.496, 43.860],
    ["M9", 440.496, 47.360],
    ["M9", 440.496, 50.860],
    ["M9", 440.496, 54.360],
    ["M9", 440.496, 90.360],
    ["M9", 440.496, 93.860],
    ["M9", 440.496, 97.360],
    ["M9", 440.496, 100.860],
    ["M9", 440.496, 104.360],
    ["M9", 505.296, 40.360],
    ["M9", 505.296, 43.860],
    ["M9", 505.296, 47.360],
    ["M9", 505.296, 50.860],
    ["M9", 505.296, 54.360],
    ["M9", 505.296, 90.360],
    ["M9", 505.296, 93.860],
    ["M9", 505.296, 97.360],
    ["M9", 505.296, 100.860],
    ["M9", 505.296, 104.360],
    ["M9", 548.496, 40.360],
    ["M9", 548.496, 43.860],
    ["M9", 548.496, 47.360],
    ["M9", 548.496, 50.860],
    ["M9", 548.496, 54.360],
    ["M9", 548.496, 90.360],
    ["M9", 548.496, 93.860],
    ["M9", 548.496, 97.360],
    ["M9", 548.496, 100.860],
    ["M9", 548.496, 104.360]
]
sources.VSS = [
    ["M9", 26.896, 40.360],
    ["M9", 26.896, 43.860],
    ["M9", 26.896, 47.360],
    ["M9", 26.896, 50.860],
    ["M9", 26.896, 54.360],
    ["M9", 26.896, 90.360],
    ["M9", 26.896, 93.860],
    ["M9", 26.896, 97.360],
    ["M9", 26.896, 100.860],
    ["M9", 26.896, 104.360],
    ["M9", 70.096, 40.360],
    ["M9", 70.096, 43.860],
    ["M9", 70.096, 47.360],
    ["M9", 70.096, 50.860],
    ["M9", 70.096, 54.360],
    ["M9", 70.096, 90.360],
    ["M9", 70.096, 93.860],
    ["M9", 70.096, 97.360],
    ["M9", 70.096, 100.860],
    ["M9", 70.096, 104.360],
    ["M9", 113.296, 40.360],
    ["M9", 113.296, 43.860],
    ["M9", 113.296, 47.360],
    ["M9", 113.296, 50.860],
    ["M9", 113.296, 54.360],
    ["M9", 113.296, 90.360],
    ["M9", 113.296, 93.860],
    ["M9", 113.296, 97.360],
    ["M9", 113.296, 100.860],
    ["M9", 113.296, 104.360],
    ["M9", 178.096, 40.360],
    ["M9", 178.096, 43.860],
    ["M9", 178.096, 47.360],
    ["M9", 178.096, 50.860],
    ["M9", 178.096, 54.360],
    ["M9", 178.096, 90.360],
    ["M9", 178.096, 93.860],
    ["M9", 178.096, 97.360],
    ["M9", 178.096, 100.860],
    ["M9", 178.096, 104.360],
    ["M9", 221.296, 40.360],
    ["M9", 221.296, 43.860],
    ["M9", 221.296, 47.360],
    ["M9", 221.296, 50.860],
    ["M9", 221.296, 54.360],
    ["M9", 221.296, 90.360],
    ["M9", 221.296, 93.860],
    ["M9", 221.296, 97.360],
    ["M9", 221.296, 100.860],
    ["M9", 221.296, 104.360],
    ["M9", 264.496, 40.360],
    ["M9", 264.496, 43.860],
    ["M9", 264.496, 47.360],
    ["M9", 264.496, 50.860],
    ["M9", 264.496, 54.360],
    ["M9", 264.496, 90.360],
    ["M9", 264.496, 93.860],
    ["M9", 264.496, 97.360],
    ["M9", 264.496, 100.860],
    ["M9", 264.496, 104.360],
    ["M9", 329.296, 40.360],
    ["M9", 329.296, 43.860],
    ["M9", 329.296, 47.360],
    ["M9", 329.296, 50.860],
    ["M9", 329.296, 54.360],
    ["M9", 329.296, 90.360],
    ["M9", 329.296, 93.860],
    ["M9", 329.296, 97.360],
    ["M9", 329.296, 100.860],
    ["M9", 329.296, 104.360],
    ["M9", 372.496, 40.360],
    ["M9", 372.496, 43.860],
    ["M9", 372.496, 47.360],
    ["M9", 372.496, 50.860],
    ["M9", 372.496, 54.360],
    ["M9", 372.496, 90.360],
    ["M9", 372.496, 93.860],
    ["M9", 372.496, 97.360],
    ["M9", 372.496, 100.860],
    ["M9", 372.496, 104.360],
    ["M9", 415.696, 40.360],
    ["M9", 415.696, 43.860],
    ["M9", 415.696, 47.360],
    ["M9", 415.696, 50.860],
    ["M9", 415.696, 54.360],
    ["M9", 415.696, 90.360],
    ["M9", 415.696, 93.860],
    ["M9", 415.696, 97.360],
    ["M9", 415.696, 100.860],
    ["M9", 415.696, 104.360],
    ["M9", 458.896, 40.360],
    ["M9", 458.896, 43.860],
    ["M9", 458.896, 47.360],
    ["M9", 458.896, 50.860],
    ["M9", 458.896, 54.360],
    ["M9", 458.896, 90.360],
    ["M9", 458.896, 93.860],
    ["M9", 458.896, 97.360],
    ["M9", 458.896, 100.860],
    ["M9", 458.896, 104.360],
    ["M9", 523.696, 40.360],
    ["M9", 523.696, 43.860],
    ["M9", 523.696, 47.360],
    ["M9", 523.696, 50.860],
    ["M9", 523.696, 54.360],
    ["M9", 523.696, 90.360],
    ["M9", 523.696, 93.860],
    ["M9", 523.696, 97.360],
    ["M9", 523.696, 100.860],
    ["M9", 523.696, 104.360],
    ["M9", 566.896, 40.360],
    ["M9", 566.896, 43.860],
    ["M9", 566.896, 47.360],
    ["M9", 566.896, 50.860],
    ["M9", 566.896, 54.360],
    ["M9", 566.896, 90.360],
    ["M9", 566.896, 93.860],
    ["M9", 566.896, 97.360],
    ["M9", 566.896, 100.860],
    ["M9", 566.896, 104.360]
]

[[macro]]
name = "rob_vault"
lef = "$vault_views/rob_vault.lef"
gds = "build/rob_vault/final.gds"
lib = { slow = "$vault_views/rob_vault_SS.lib", typical = "$vault_views/rob_vault_TT.lib", fast = "$vault_views/rob_vault_FF.lib" }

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
