include = ["signoff/psc_cluster.limits.toml", "signoff/psc_cluster.power.toml"]
design = "designs/psc_cluster.json"
patience = 4

# the eco revision: the routed base after the late change, its timing round, the result paths' swaps and the last
# route of the nets that the round left with violations (make cluster-eco cluster-eco-fix), timed with the re-plan's constraints that make eco-constraints patches from eco/.
# -D constraints=constraints times it with the base's.
[vars]
variant = "eco_clear"
stage = "6_final"
constraints = "build/eco/constraints"
start = "build/psc_cluster/results/asap7/psc_cluster/trim/6_final.odb"

[files]
synth = "build/psc_cluster/results/asap7/psc_cluster/base/1_2_yosys.v"
odb = "build/psc_cluster/results/asap7/psc_cluster/$variant/$stage.odb"
gds = "build/psc_cluster/results/asap7/psc_cluster/$variant/6_final.gds"

# the ECO starts from the base's final database and leaves its clock tree, logic, ports and outline as they are
[frozen]
start = "$start"
keep = ["ports", "clock_tree", "logic", "outline", "pins", "pin_order"]
except = ["res_*"]
reason = "the late change moves the result stream's pins (res_*) from the north edge to the notch's south-facing edge, in the same order (Hyssop-PSC specification, section The late change)"

# modes
[[mode]]
name = "func"
sdc = ["$constraints/psc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/psc_cluster_shift.sdc"]

# hardened tile, from its post-route fix (GDS and the views that make tile-views writes from it), and memories
[[macro]]
name = "psc_tile"
lef = "build/psc_tile/views/psc_tile.lef"
gds = "build/psc_tile/results/asap7/psc_tile/fix/6_final.gds"
lib = { slow = "build/psc_tile/views/psc_tile_slow.lib", fast = "build/psc_tile/views/psc_tile_fast.lib", typical = "build/psc_tile/views/psc_tile_typical.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# port budgets the specification leaves to the project
# scan ports carry 0.2 ns outside in both modes, as the constraints give them
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.20]
output_ns = [0.0, 0.20]

# budgets of the late change (Hyssop-PSC specification, section The late change). The first entry that matches a
# port binds, so they stand ahead of the shift mode's functional budgets below. With the base's constraints
# (-D constraints=constraints) the sdc check passed in both modes while they stood after those entries (run
# eco_base_constraints), and fails in shift with them here (run eco_base_constraints2: job inputs at 0.40 ns against
# at least 0.50, result outputs at 0.45 against at least 0.55). In func the locked limits' entries for job_* and
# res_* (0.40 and 0.45 ns) come first and bind, so there the check does not hold the SDC to these budgets; the
# re-plan's SDC carries them (eco/), and slack is timed against them.
[[timing.port]]
name = ["job_tvalid", "job_tdata*"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["res_tvalid", "res_tdata*", "res_tlast"]
output_ns = [0.0, 0.55]

# in shift the functional ports keep their functional budgets
[[timing.port]]
name = "job_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "the register file decodes word addresses, and address bits 1:0 are ignored (Hyssop-PSC interface, section Registers)"

[[allow]]
what = "unread_input"
names = [
  "job_tdata[8]", "job_tdata[9]", "job_tdata[10]", "job_tdata[11]", "job_tdata[12]", "job_tdata[13]", "job_tdata[14]", "job_tdata[15]",
  "job_tdata[48]", "job_tdata[49]", "job_tdata[50]", "job_tdata[51]", "job_tdata[52]", "job_tdata[53]", "job_tdata[54]", "job_tdata[55]",
  "job_tdata[56]", "job_tdata[57]", "job_tdata[58]", "job_tdata[59]", "job_tdata[60]", "job_tdata[61]", "job_tdata[62]", "job_tdata[63]",
  "job_tdata[80]", "job_tdata[81]", "job_tdata[82]", "job_tdata[83]", "job_tdata[84]", "job_tdata[85]", "job_tdata[86]", "job_tdata[87]",
  "job_tdata[88]", "job_tdata[89]", "job_tdata[90]", "job_tdata[91]", "job_tdata[92]", "job_tdata[93]", "job_tdata[94]", "job_tdata[95]",
  "job_tdata[96]", "job_tdata[97]", "job_tdata[98]", "job_tdata[99]", "job_tdata[100]", "job_tdata[101]", "job_tdata[102]", "job_tdata[103]",
  "job_tdata[104]", "job_tdata[105]", "job_tdata[106]", "job_tdata[107]", "job_tdata[108]", "job_tdata[109]", "job_tdata[110]", "job_tdata[111]",
  "job_tdata[112]", "job_tdata[113]", "job_tdata[114]", "job_tdata[115]", "job_tdata[116]", "job_tdata[117]", "job_tdata[118]", "job_tdata[119]",
  "job_tdata[120]", "job_tdata[121]", "job_tdata[122]", "job_tdata[123]", "job_tdata[124]", "job_tdata[125]", "job_tdata[126]", "job_tdata[127]"
]
reason = "bits 15:8, 63:48 and 127:80 of a job descriptor are ignored (Hyssop-PSC interface, section Job descriptor)"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register file answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of both responses is always 0 (Hyssop-PSC interface, section Registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the top's scan chains, one where a chain passes from one clock branch to another, added by the stitch after placement; each is clocked by its launching flop and feeds only a scan input, so it is read only while scan_en is 1"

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

[[coverage.exclude]]
module = "fp32_add"
text = ["rounded[2][24] ? s2_exponent_plus_two"]
reason = "no input reaches it. The 28-bit total of two aligned 24-bit significands is at most 2^28 - 16, with the three low bits clear, so when bit 27 is set the rounding never carries out of 24 bits. The carry at the next alignment is reached by the corners run"

[[coverage.exclude]]
module = "heston_step"
text = ["assign x_for_up =", "assign x_for_down ="]
reason = "slot_of() is a constant of the lane placement, so each select is fixed at elaboration. At STEP_II of 2 or 3 the up threshold shares slot 0 with the x lane and the down threshold takes slot 1"

[[coverage.exclude]]
module = "job_dispatch"
text = ["if (rec_ready) begin"]
reason = "the else arm is unreachable. Dispatch takes a descriptor only with rec_ready high, and no other record can load res_out before its own, so rec_ready is high in every RECORD cycle"

[[coverage.exclude]]
module = "job_dispatch"
text = ["default: begin"]
reason = "state is a three-bit enum of six values, set to IDLE by reset and only to named values by every arm, so codes 6 and 7 never occur"
