Release 3.0, first attempt
==========================

One run of ``make signoff`` at commit e51fff1, from a fresh clone with ``build/`` linked to a new, empty
folder. It ended with status 1 after 111 minutes (14:49:55 to 16:41:15 UTC), so release 3.0 is not
declared on it.

=============================================  ========  ====================================
part                                           start     result
=============================================  ========  ====================================
ulrx against release 2.1 (SHA-256)             14:49:57  netlist and final DEF OK
ulrx10 synthesis to GDS                        14:59:49  final DEF e15659bc0f2a17c6, as layout 8
sign-off command, ``--release``                15:28:08  SIGNOFF PASS, 29 checks, 72 minutes
own checks beside it                           15:28:08  nine failed (below), the rest passed
DRC seeds 2, 3 and 4 beside it                 15:28:08  stopped by hand at about 15:52
power breakdown and its bad case               16:41:02  passed
=============================================  ========  ====================================

The sign-off command's last lines::

    PASS  gatesim      24 of 24 items passed, 3560 s
    PASS  mutants      2 of 2 items passed, 4318 s
    PASS  drc          3 of 3 items passed, 4328 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ulrx10: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the record of the whole run on layout 8 (setup +14.9 ps, hold +10.0 ps, 106.6 mW,
87,138 cells, a die of 51,262 um2, 1,229 Msps, a turnaround of 16 cycles).

Why it failed
-------------

Every own netlist run of ulrx10 failed at its start with ``netlist delays: FAIL: signoff/ulrx10.toml
gives no [sim] delay_ps``: ``scan-shift``, ``xcheck-netlist``, ``extra-netlist`` and ``design-netlist``
with their bad cases. Those runs took the flops' delay table from the block's own sign-off
configuration, and commit ab9c9db had taken it out of ulrx10's; the checks failed, as a check that
cannot run must, instead of running without the delay. The whole sign-off run before the release ran the
sign-off command alone, not the own checks, so it did not show this. The DRC seeds, started beside the
command, were stopped by hand about 24 minutes in to free cores for the fix's checks, so they failed too
and their time beside the command is not known.

Commit a58acc8 takes the table from ``signoff/ulrx.toml`` for both blocks' own netlist runs. On the
same layout (layout 8, identical DEF) at that commit ``make scan-shift scan-shift-fails xcheck-netlist
xcheck-netlist-fails`` and ``make extra-netlist extra-netlist-fails design-netlist
design-netlist-fails`` passed with ``BLOCK=ulrx10``: every chain shifted, the design bench's twelve runs
passed from three seeds on both netlists, and each bad case failed as it must. ``make signoff`` has not
run again since.
