include = "signoff/ulrx_common.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# SECOND BENCH
# The runs beyond the twelve that the design's own bench may have.
[[extra_bench]]
top = "ulrx_tb"
files = ["tb/ulrx_tb.sv"]
plusargs = ["+test=laneerror", "+test=rejoin", "+test=integwrite"]
