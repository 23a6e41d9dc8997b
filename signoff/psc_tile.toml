include = "signoff/psc_tile.limits.toml"
design = "designs/psc_tile.json"
patience = 3

# the tile is handed off as the post-route fix's database (scan output buffers, one driver sized up), and
# -D variant=base judges the routed database before the fix
[vars]
variant = "fix"

[files]
synth = "build/psc_tile/results/asap7/psc_tile/base/1_2_yosys.v"
odb = "build/psc_tile/results/asap7/psc_tile/$variant/6_final.odb"
gds = "build/psc_tile/results/asap7/psc_tile/$variant/6_final.gds"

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

# coverage exclusions, the same reasons as at the cluster
[[coverage.exclude]]
module = "gauss_icdf_rom"
reason = "constant table of 256 segments, each reached only by inputs of its own octave, so a short run reaches few; tests/test_icdf.py holds the file to its generator and compares the RTL with the model on 40,000 words, half of them at the ends of segment offset ranges"

[[coverage.exclude]]
module = "fp32_add"
text = ["rounded[2][24] ? s2_exponent_plus_two"]
reason = "no input reaches it. The 28-bit total of two aligned 24-bit significands is at most 2^28 - 16, with the three low bits clear, so when bit 27 is set the rounding never carries out of 24 bits. The carry at the next alignment is reached by the corners run"

[[coverage.exclude]]
module = "heston_step"
text = ["assign x_for_up =", "assign x_for_down ="]
reason = "slot_of() is a constant of the lane placement, so each select is fixed at elaboration. At STEP_II of 2 or 3 the up threshold shares slot 0 with the x lane and the down threshold takes slot 1"
