# register arrays to flops
# Arrays with a write port are mapped here, before synthesis can merge their words or drop constant bits, so that
# every flop keeps the word and bit of the RTL in its name and sign-off's RTL check pairs it by name. The exponent
# tables stay ROMs for the flow. The Tcl proc command hides the Yosys one here.
yosys proc
memory_collect
memory_map t:\$mem_v2 r:WR_PORTS>0 %i

# flops kept apart
# Synthesis merges bit 0 of each adder's exponent plus one with that of its exponent minus one, and the RTL check
# does not pair that merge in every adder, so both flops are kept.
setattr -set keep 1 fp32_add*/w:s2_exponent_plus_one fp32_add*/w:s2_exponent_minus_one %u %ci1 t:\$dff %i
