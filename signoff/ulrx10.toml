include = "signoff/ulrx10.limits.toml"
# Measured on layout 8 (commit 3a58836) with the configuration below, at eight jobs: the gatesim check
# took 2,056 s, its longest run 216 s (lanereset, final netlist, from all ones); the power check took
# 1,827 s, its workload run on the final netlist 419 s. Every check of the command, DRC on 111 windows
# included, ended inside its time-out at patience 3, which leaves room for a loaded release run.
patience = 3
design = "designs/ulrx10.json"

# A routed layout of another build folder or stage can be judged with -D build=... -D layout=route,
# for power while the layout is open.
[vars]
build = "build/ulrx10"
layout = "final"

[files]
synth = "$build/synth/synth.v"
def = "$build/$layout.def"
gds = "$build/final.gds"

# SECOND BENCH
# The runs beyond the twelve that the design's own bench may have, with the bench built for ten streams.
# lateclock and latelock judge the lane handshake against the state in which the lanes' write sides
# power up, so they start from random register values (+verilator+rand+reset+2) with a seed of their own.
[[extra_bench]]
top = "ulrx_tb"
files = ["tb/ulrx_tb.sv"]
defines = ["ULRX_STREAMS=10", "ULRX10"]
plusargs = ["+test=turnaround", "+test=headhold", "+test=ppm", "+test=backpressure", "+test=integwrite", "+test=skew",
            "+test=downflag", "+test=realignpair", "+test=realignhead", "+test=downstretches",
            "+test=headrate", "+test=dueheads",
            "+test=earlytail", "+test=shortsymbol", "+test=shortsymbolwide", "+test=lanedrop", "+test=stopstart",
            "+test=lateclock +verilator+rand+reset+2 +verilator+seed+15",
            "+test=latelock +verilator+rand+reset+2 +verilator+seed+4"]

# NETLIST SIMULATION
# The command's gate simulation takes its cells from Liberty with no delay. Its flop models store on
# the clock edge by a non-blocking assignment, so a flop never takes a value that the same edge
# launched, and every clock path, gated ones included, settles before any flop stores. A 20 ps
# clock-to-output delay on the flops (DR19) made Verilator wait on each flop output in a process of its
# own, which ran ulrx10's netlists 50 to 100 times slower and stopped ulrx's workload run without a
# verdict after 50 to 70 minutes (ULRX verification plan, section Gate simulation). The own netlist
# runs (scan shift, X check, design and second bench on the netlists) keep the delay, from
# flow/netlist_delays.toml.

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
reason = "Gray write pointer and ready level of each lane into the core. The lane clears write_gray only at an edge at which ready is already low, and steps it no earlier than one lane edge after ready rises, so ready changes at least one lane period (8.6 core cycles) before the pointer returns to zero or leaves it. The core takes the lane down on the falling ready and counts no overflow or sequence error while ready is low, which needs only that order. The two paths differ by about two core cycles, and the order still holds with one more core register behind the ready synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_ingress.request_seen"]
reason = "reset request of each lane returned from behind the lane's synchronizer. The core drops its request only after it has seen this level low and then high for 32 consecutive cycles"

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


# OUTLINE
# The die that the 1.6:1 and 53% rule gives at release 3.0's synthesis, 290.736 x 183.60 um (ULRX design
# plan, section "ulrx10, the ten-stream block"); the first synthesis gave 51,419 um2.
[[goal]]
figure = "die_area_um2"
max = 53380.0
