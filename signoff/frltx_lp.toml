# ==============================================================================
# frltx_lp.toml - sign-off of derivative LP at 1.5 GHz
# ==============================================================================

include  = ["signoff/frltx_lp.limits.toml", "signoff/frltx_common.toml"]
design   = "design_lp.json"
patience = 3

# The build folder of LP's flow, as make's BUILD (signoff run ... -D build=DIR)
[vars]
build = "build/lp"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The design description holds twelve runs at most, so the runs of the
# pattern tables and of the core reset at the crossings form a bench of their
# own, which counts for coverage and mutants
[[extra_bench]]
top      = "frltx_tb"
files    = ["tb/frltx_tb_ref_pkg.sv", "tb/frltx_tb_board_pkg.sv", "tb/frltx_tb.sv"]
plusargs = ["+test=table_wrap", "+test=table_loop", "+test=load_traffic", "+test=fault_every", "+test=product_field",
            "+test=reset_read", "+test=reset_frame"]
defines  = { FRLTX_LP = 1 }
