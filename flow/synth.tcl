# MEMORIES AS REGISTERS
# Arrays are mapped to flops in their own modules, one word for each index of the RTL. Left to the
# stock script, arrays such as the CSR table were merged into wider words, whose flops no longer carry
# the RTL's indices, and register matching against the RTL failed.
memory_map

# REGISTER NAMES
# Fold enables and resets into the registers, split them into bits and name each bit after the
# register's own signal, all before anything is flattened. Named later, a flop takes the name of
# whatever port or wire it drives, and the slice and scan scripts could not find it.
opt_expr
opt_clean
opt_dff
simplemap {t:$*dff*}
opt_dff
yosys rename -wire -suffix _reg {t:$_*DFF*}

# CLOCK GATES
# Keep every gate of the wrapper, so that lanes with equal enables are never merged onto one gate.
setattr -set keep 1 */t:sg13g2_slgcp_1
