# The reciprocal as Yosys reads it for mutation: elaborated, flattened and lightly optimized
read_slang --top gj_recip -j 1 --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 rtl/gj_recip.v rtl/gj_carry.v rtl/gj_csa_tree.v rtl/gj_add.v
proc
flatten
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_clean
