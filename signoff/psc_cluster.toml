include = "signoff/psc_cluster.limits.toml"
design = "designs/psc_cluster.json"
patience = 4

[files]
synth = "build/psc_cluster/signoff/synth.v"
odb = "build/psc_cluster/signoff/final.odb"
gds = "build/psc_cluster/signoff/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/psc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_cluster_shift.sdc"]

# hardened tile and memories
[[macro]]
name = "psc_tile"
lef = "build/psc_tile/views/psc_tile.lef"
gds = "build/psc_tile/signoff/final.gds"
lib = { slow = "build/psc_tile/views/psc_tile_slow.lib", fast = "build/psc_tile/views/psc_tile_fast.lib", typical = "build/psc_tile/views/psc_tile_typical.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by two flops in clk_rst"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after placement"

# coverage
[[coverage.exclude]]
module = "gauss_icdf_rom"
reason = "constant table of 256 segments, each reached only by inputs of its own octave, so a short run reaches few; tests/test_icdf.py holds the file to its generator and compares the RTL with the model on 40,000 words, half of them at the ends of segment offset ranges"

[[coverage.exclude]]
module = "fp32_exp_rom"
reason = "constant tables indexed by the reduced argument; tests/test_payoff.py holds the file to its generator and compares the exponential RTL with the model on 72,000 arguments"
