include = "signoff/ulrx.limits.toml"
# The gate simulation with the flops' clock-to-output delay runs the workload for about 45 minutes,
# past the sign-off command's own time-out of 40 minutes.
patience = 3
design = "design.json"

# A routed layout of another build folder or stage can be judged with -D build=... -D layout=route,
# for power while the layout is open.
[vars]
build = "build/flow"
layout = "final"

[files]
synth = "$build/synth/synth.v"
def = "$build/$layout.def"
gds = "$build/final.gds"

# SECOND BENCH
# The runs beyond the twelve that the design's own bench may have.
# lateclock and latelock judge the lane handshake against the state in which the lanes' write sides
# power up, so they start from random register values (+verilator+rand+reset+2) with a seed of their own.
[[extra_bench]]
top = "ulrx_tb"
files = ["tb/ulrx_tb.sv"]
plusargs = ["+test=laneerror", "+test=rejoin", "+test=integwrite", "+test=underflow +buffer_drop_word=80018001",
            "+test=dueheads", "+test=lanedrop", "+test=lateclock +verilator+rand+reset+2 +verilator+seed+15",
            "+test=latelock +verilator+rand+reset+2 +verilator+seed+4"]

# NETLIST SIMULATION
# Flops switch 20 ps after their clock edge in every netlist simulation. Without it a register behind a
# clock gate, whose clock rises a few events after the ungated tree, samples the next cycle's data.
[sim]
delay_ps = { "DFFHQNx*_ASAP7_75t_*" = 20, "SDFH*_ASAP7_75t_*" = 20 }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ulrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulrx_shift.sdc"]

# PORTS
# Scan inputs are timed in functional mode too, so that the first flop of every chain keeps a check.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.43]

# MACROS
# The kit's fakeregfile models have other ports than their LEF, so every macro takes its own model.
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# CROSSINGS
# The scan outputs come first, so that a lane chain's last flop (a Gray pointer or ready register too)
# is taken by this entry on its path to the port.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["g_lane*"]
to = ["scan_out*"]
reason = "each lane chain ends at its scan_out port, which carries no data in functional mode, where scan_en is held at 0"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset enters its own synchronizer on the muxed core clock"

[[crossing]]
scheme = "synchroniser"
from = ["lane_rst_n*", "lane_lock*", "u_deskew.reset_request*"]
reason = "lane reset, lock and the core's reset request share each lane's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_ingress.write_gray*", "g_lane*.u_ingress.ready"]
reason = "Gray write pointer and ready level of each lane into the core"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "four-phase register request"

[[crossing]]
scheme = "qualified"
from = ["reg_addr*", "reg_wdata*", "reg_write"]
reason = "stable while reg_req is high and sampled two cycles after the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address bits below the word, which the register port ignores"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties scan_out low"

# POWER
# Release 2.1 is held to 8% below release 2.0's 100.1 mW at TT on the workload. The macros' share
# rests on their typical-only views, so the figure is an estimate there.
[[goal]]
figure = "power_mw"
max = 92.0
