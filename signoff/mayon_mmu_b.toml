include = "signoff/mayon_mmu.limits.toml"
name = "mayon_mmu_b"
design = "designs/mayon_mmu_b.json"
patience = 3

[files]
synth = "build/eco/synth/mayon_mmu.v"
def = "build/mayon_mmu_b/final.def"
gds = "build/mayon_mmu_b/final.gds"

[frozen]
start = "build/mayon_mmu/final.def"
keep = ["pins", "outline", "clock_tree"]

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
