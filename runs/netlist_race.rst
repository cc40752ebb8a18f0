Zero-delay race on the gated netlist
====================================

Release 2.0 gates the clocks of 8,127 flops and 16 macro ports. A netlist simulation without delays
could then let a gated sink take the value that its own clock edge launched, so every netlist run gives
the flops a 20 ps delay at their outputs (ULRX verification plan, section Netlist delays). We ran the
workload from seed 1 on the first gated netlist, without the delay and with it, to see the race that the
delay is meant to remove.

The netlist is the synthesized netlist of commit 9501439 (the stamp of the synthesis inputs matches that
commit): 63,231 cells, 15,790 DFFHQN flops, 758 inferred ICGx2 gates and 16 ICGx1 gates at the macro
clock pins, and no scan. Every run used the kit's cell models renamed to RVT and the macros' models in
``tb/models``. The Verilator runs with the kit's models were made twice, first by hand and then by
``make netlist-race``, as it stands in the commit that adds this record, with ``RACE_NETLIST`` set to a
copy of the netlist. Both gave the same results. That target took 66 minutes in all.

Results
-------

=============================  ==========  ==============  ==============  ================
simulator and flop model       flop delay  build           run             workload, seed 1
=============================  ==========  ==============  ==============  ================
project simulator, kit models  none                        11 s            pass
project simulator, kit models  20 ps                       16 s            pass
Verilator, kit models          none        7.2, 8.3 min    1 s             fail at 163.9 ns
Verilator, kit models          20 ps       17.6, 21.8 min  43.1, 35.5 min  pass
Verilator, ``dff.v`` flops     none        3.5 min         27 s            pass
=============================  ==========  ==============  ==============  ================

The project's simulator compiles as it runs. Verilator builds ran on four jobs (``dff.v`` on three) and
its runs on one thread, while other jobs shared the machine. Every passing run gave the same figures
(75,566 cycles, 983.23 Msps, a turnaround of 16 cycles, 249 beats checked in the last segment). A build
with the delay and ``--threads 4`` was stopped after 51 minutes of the workload, longer than the run on
one thread.

The project's simulator passes without the delay. Without the delay, Verilator fails at the first
register check after the lanes are released::

    BENCH FAIL workload: first release after core reset: LANE_STATUS acknowledged at 159.669 ns, not on the second core edge after 159.473 ns (time 163.947 ns, core cycle 174)
    deskew first release after core reset: lanes running in the status read 22.113 ns after the marker at the pins (bound 22.859 ns)

With the delay the same build passes and prints the release 23.759 ns after the marker, 20 ps after the
project simulator's 23.739 ns.

Where the undelayed run goes wrong
----------------------------------

We built the run without the delay again with tracing, which failed on the same line, dumped every
cell's pins and compared, at each rising clock of each flop, the value stored with the D input before
that time step. After reset (past 2 ns) 201 flops stored the value that D took in the same step, 8,333
times in all. Not one of them is behind a clock gate, and no macro behind a gate saw its select, address
or data change in the step of its clock edge. The flops that raced are on the ungated tree:

- the second stages of the synchronizers (register request, deskew pointers and ready flags, lane
  resets), 62 edges
- the derotator engines' pipeline registers (8,239 edges), the canceller's stage positions (27), and
  the rings' ``read_down`` flags and a deskew release index (5)

The request synchronizer's second stage took the request at 155.901 ns, one core cycle early, so the
``LANE_STATUS`` acknowledge came on the first edge past the bound instead of the second.

Verilator evaluates the kit's flop model, a UDP table, within a time step in the order of the data, so a
flop can see its driver's new value whatever the clock network. The ``dff.v`` flop model that the flow
ships beside the kit's cell models (a non-blocking assignment) passes the same run without the delay,
with the kit's ICG model unchanged.

Small cases, run alone in Verilator, agree. With the kit's flop model, a flop behind an ICG whose enable
came from a flop, a 256x64 macro behind such an ICG with its address from a flop, and a flop fed by
another flop on the same clock net all took the new value. With ``dff.v`` none of them did.

Not checked
-----------

- No simulator that we ran has shown a flop or macro behind a clock gate taking the next cycle's value
  on this netlist. What fails without the delay in Verilator is the order of its flop models, and the
  delay removes that as well.
- The sign-off command's gate simulation was not run for this record.
- Only seed 1 of the workload was run, on the synthesized netlist alone. The newer synthesized
  netlist (724 gates) and the routed netlist were not simulated.
