# The ECO changes no strap of the base, so its supply feed points serve stepping B too.
include = ["signoff/mayon_mmu_b.limits.toml", "signoff/mayon_mmu.power.toml"]
name = "mayon_mmu_b"
design = "designs/mayon_mmu_b.json"
patience = 3

[files]
synth = "build/eco/synth/mayon_mmu.v"
def = "build/mayon_mmu_b/final.def"
gds = "build/mayon_mmu_b/final.gds"

[frozen]
start = "build/mayon_mmu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
# The ECO adds these three flops as sinks of existing leaves, so no clock buffer or gate
# changes, and only the leaf nets that take them are routed again. fill_first_q is the
# registered fill-priority compare, added to meet the clock.
except = ["u_axi.fill_threshold[0]$_DFFE_PP_", "u_axi.fill_threshold[1]$_DFFE_PP_", "u_lookup.u_arbiter.fill_first_q$_DFF_P_"]
reason = "the stepping B ECO adds the two fill_threshold flops on a clk_axi leaf and fill_first_q on a clk leaf of the bank arbiter"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, so the RTL has the ports but no chains"

[power]
mode = "func"
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite access is answered OKAY, unmapped addresses included (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wstrb"]
reason = "registers are whole 32-bit words: address bits 1:0 and the write strobes are ignored (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["l2_rsp_data[8]", "l2_rsp_data[9]", "l2_rsp_data[50]", "l2_rsp_data[51]", "l2_rsp_data[52]", "l2_rsp_data[53]", "l2_rsp_data[54]", "l2_rsp_data[55]", "l2_rsp_data[56]", "l2_rsp_data[57]", "l2_rsp_data[58]", "l2_rsp_data[59]", "l2_rsp_data[60]", "l2_rsp_data[61]", "l2_rsp_data[62]", "l2_rsp_data[63]", "l2_rsp_data[72]", "l2_rsp_data[73]", "l2_rsp_data[114]", "l2_rsp_data[115]", "l2_rsp_data[116]", "l2_rsp_data[117]", "l2_rsp_data[118]", "l2_rsp_data[119]", "l2_rsp_data[120]", "l2_rsp_data[121]", "l2_rsp_data[122]", "l2_rsp_data[123]", "l2_rsp_data[124]", "l2_rsp_data[125]", "l2_rsp_data[126]", "l2_rsp_data[127]", "l2_rsp_data[136]", "l2_rsp_data[137]", "l2_rsp_data[178]", "l2_rsp_data[179]", "l2_rsp_data[180]", "l2_rsp_data[181]", "l2_rsp_data[182]", "l2_rsp_data[183]", "l2_rsp_data[184]", "l2_rsp_data[185]", "l2_rsp_data[186]", "l2_rsp_data[187]", "l2_rsp_data[188]", "l2_rsp_data[189]", "l2_rsp_data[190]", "l2_rsp_data[191]", "l2_rsp_data[200]", "l2_rsp_data[201]", "l2_rsp_data[242]", "l2_rsp_data[243]", "l2_rsp_data[244]", "l2_rsp_data[245]", "l2_rsp_data[246]", "l2_rsp_data[247]", "l2_rsp_data[248]", "l2_rsp_data[249]", "l2_rsp_data[250]", "l2_rsp_data[251]", "l2_rsp_data[252]", "l2_rsp_data[253]", "l2_rsp_data[254]", "l2_rsp_data[255]"]
reason = "bits 9:8 and 63:50 of each page-table entry are ignored by the page-table format, so the walkers keep only flags and PPN (specification, Walkers)"
