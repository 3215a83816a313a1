Sign-off runs of the top
========================

The top's whole run (``signoff run signoff/stadel_ll.toml -j 6 --record``)
was started on the checkout of commit 6a45907 and the layout built at commit
43d0f09 (run ``stadel_ll_trunk_first``), with the machine otherwise given to
light work. It was stopped after 245 minutes, inside the timing audits, so it
wrote no report. The excerpt of its console log is
``runs/signoff/stadel_ll.txt``, written by ``runs/signoff/log_excerpt.py``.
This run is ``stadel_ll_signoff_6a45907``.

======================== ======== ======================================================
Check                    Verdict  Figures
======================== ======== ======================================================
lock, size, structure,   pass     equiv and rtl with scan_en and the partitions'
design, equiv, rtl                chain inputs held at 0
bench, coverage,         pass     mutant 104 survived here, on the bench of 6a45907
gatesim, mutants
crossings, grid, macros  pass
placement, lvs           pass     lvs traces the GDS's metal to the cells' pins
drc                      pass     1,028 of 5,140 windows; 363,694 markers in 13 rules
                                  that stock blocks break too, not judged
power, parasitics,       pass
corners
ir                       pass     VDD and VSS 1.65% each against 2%
electrical               fail     4 ports meet logic with no buffer
slack                    fail     setup -17.9 ps (func, SS); hold -64.5 ps (func, FF);
                                  shift hold -3.1 ps (FF)
routing                  stopped  6 of its strips judged, up to x = 1,040 um of the
                                  2,566 um die, with 42 markers
clocks, sdc,             stopped  the shift mode's audit at SS had walked about 2,800
constrained, exceptions           of the 10,651 ports in 39 minutes
levels, goals, faults,   not run
record
======================== ======== ======================================================

Run time
--------

The command's own process held 23 to 32 GB, and it started one layout tool
at a time beside it: each timing, extraction, IR or routing-strip job takes
12 to 22 GB of the machine's 47 GB. The drc windows ran beside them and
were done after 127 minutes, parasitics after 183, ir after 205. The two
timing audits each walk every port with a path search, about 50 ports a
minute, so each needs over three hours on its own, and they would have run
one after the other. A whole run therefore takes longer than a working
session on this machine. The routing strips wait for the same slot and take
two to three minutes each once started.

Failed items
------------

The four ports without a buffer (``xbar1_txb_valid``, ``xbar4_txb_valid``,
``xbar4_txd_valid``, ``xbar4_txs_valid``) lost them to the placement stage's
setup repair. The flow now buffers such ports again (run
``stadel_ll_clock_buffers``).

The functional setup miss is the crossbar transmit inputs into the port
registers (265 endpoints). The hold misses in functional mode are all
``pcs<p>_tx_ready`` into the partitions. At SS the same path into
``u_port6/pcs_tx_ready`` reads::

    slack  max  setup  u_port6/pcs_tx_ready  pcs6_tx_ready   +0.006314
    slack  min  hold   u_port6/pcs_tx_ready  pcs6_tx_ready   -0.039882

Any delay added at the top moves both by the same amount, so the top cannot
meet both. The partition's slow view asks about 247 ps of setup and 77 ps of
hold at that pin, which, with the port's input budget of 355 ps, leave no
window. At FF the hold path is timed against ``port_txb_valid[3]`` in column
3, whose clock arrives within 1 ps of ``u_port6``'s clock pin, and the
view's 66.8 ps of hold decides the miss.

Routing markers
---------------

The router reported no violation on this layout, yet the routing check's
first six strips found 42 markers: metal spacing and end-of-line rules on M1
to M6, and minimum width on M4 and M5, for example::

    violation type: Min Width
        srcs: net:net45321
        bbox = (440.9760, 116.9590) - (441.0000, 116.9720) on Layer M5

Their cause was not traced. The rest of the die was not judged in this run.

A run of the routing check alone on the layout that the flow now builds
(``signoff run signoff/stadel_ll.toml --only routing -j 4``, run
``stadel_ll_routing_a6f617c``, layout of commit a6f617c) judged the whole die
in a first pass of 15 strips and found 86 markers: 48 end-of-line keep-out,
18 metal spacing, 11 minimum width, 5 end-of-line spacing and 4 corner
spacing, mostly on M3. It was stopped after 65 minutes in a second pass of
shifted strips, which had found 45 more in 10 strips, so it gave no verdict.

What was not done
-----------------

The timing audits (clocks, sdc, constrained, exceptions), the rest of the
routing check, and levels, goals, faults and record were not finished, and
runs/signoff.csv got no row. The layout of run ``stadel_ll_clock_buffers``,
which the flow now builds, has not been judged by the command.
