include = "signoff/psc_tile.limits.toml"
design = "designs/psc_tile.json"
patience = 3

[files]
synth = "build/psc_tile/results/asap7/psc_tile/base/1_2_yosys.v"
odb = "build/psc_tile/results/asap7/psc_tile/base/6_final.odb"
gds = "build/psc_tile/results/asap7/psc_tile/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/psc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_tile_shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# partition budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"
