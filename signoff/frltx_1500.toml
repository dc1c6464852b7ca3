# ==============================================================================
# frltx_1500.toml - sign-off of speed grade 1500 (release 2.0): design
# revision 2 at a 1.5 GHz core clock in the slot of releases 1.0 to 1.4
# ==============================================================================

include  = ["signoff/frltx_1500.limits.toml", "signoff/frltx_common.toml"]
design   = "design.json"
patience = 3

# The build folder of the flow, as make's BUILD (signoff run ... -D build=DIR)
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# Power is taken on the workload at the grade's clock
[power]
workload = "test=workload +period_ns=0.66667"

# The design description holds twelve runs at most, so the runs of the
# pattern tables and of the core reset at the crossings form a bench of their
# own, which counts for coverage and mutants
[[extra_bench]]
top      = "frltx_tb"
files    = ["tb/frltx_tb_ref_pkg.sv", "tb/frltx_tb_board_pkg.sv", "tb/frltx_tb.sv"]
plusargs = ["+test=table_wrap", "+test=table_loop", "+test=load_traffic", "+test=fault_every", "+test=product_field",
            "+test=reset_read", "+test=reset_frame"]
