Sign-off runs of the top
========================

The sign-off runs of the layouts built on sign-off parasitics (commits
247849b to 8155ff5) are in ``runs/stadel_ll_signoff_parasitics.rst``; this
record holds the earlier runs.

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

Every check but the timing audits (run stadel_ll_rest_a6f617c)
--------------------------------------------------------------

Since the audits alone outlast a session, the next run left them out:
``signoff run signoff/stadel_ll.toml --only lock,design,bench,coverage,
mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,
grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,
rebuilt,levels,goals -j 8``, on the checkout of commit a11fd9c and the
layout of commit a6f617c (run ``stadel_ll_clock_buffers``). The console
log's excerpt is ``runs/signoff/stadel_ll_rest.txt``. It was stopped after
220 minutes, once its ir check had passed and three of its routing strips
had been judged, to give the machine to the partition's run and CI; it
wrote no report.

======================== ======== ======================================================
Check                    Verdict  Figures
======================== ======== ======================================================
lock, size, structure,   pass     equiv and rtl with scan_en and the partitions'
design, equiv, rtl                chain inputs held at 0
bench, coverage,         pass     the same six mutant survivors as the CI run
gatesim, mutants
placement, grid,         pass     crossings in func mode; drc on 1,028 of 5,140
crossings, drc, power,            windows, 358,315 markers in 13 rules that stock
lvs, macros, parasitics,          blocks break too, not judged; lvs traces the GDS's
corners                           metal to the cells' pins
electrical               fail     13 of 14: the only failed item is the pending row
                                  port_buffers, under which nothing fails any more
slack                    open     setup -29.2 ps (func, SS, 1,374 endpoints, the
                                  crossbar transmit inputs); hold -66.8 ps (func, FF,
                                  542 endpoints), -55.2 ps (TT) and -43.5 ps (SS),
                                  all pcs<p>_tx_ready; shift hold -1.1 ps (FF, 3
                                  endpoints)
ir                       pass     VDD and VSS 1.65% each against 2%
routing                  stopped  3 strips judged, up to x = 526 um, 14 markers
levels, goals            not run  stopped before they started
======================== ======== ======================================================

The command read the crossbar inputs' setup 30 ps worse than the flow's own
extraction (+1.1 ps) and about 12 ps worse than the project's flat timing
(-16.8 ps) on the same layout. The top's routed repair now keeps 12 ps in
hand (run ``stadel_ll_routed_margins``).

Early runs of the constraints
-----------------------------

``signoff run signoff/stadel_ll.toml --early build/stadel_ll/4_stitch.def
-j 3`` reads the stitched placement of the same layout with ideal clocks and
traces the bits of an input bus together, which makes the audits fast. On
the constraints of commit a11fd9c (run ``stadel_ll_early_a6f617c``) it found
two faults, which the whole runs had never reached:

* in func mode, the receive chains' inputs, which go straight from a top
  port into ``u_port<p>/scan_in[47]`` and ``[48]`` and so cross from
  SCAN_CLK into RX_CLK, had no bound, because the false path to every
  partition chain input overrode the scan ports' maximum delay;
* in shift mode, the ten reset inputs had no input delay, since the cut D
  checks left their maximum delay without a path.

Commit 801ca6f cuts only the paths from registers into the partitions' chain
inputs, bounds the chain inputs with -ignore_clock_latency, and gives the
resets a delay against the shift clock. The same early run on those
constraints (run ``stadel_ll_early_801ca6f``) passes sdc (30 of 30),
constrained (19 of 19) and exceptions (3 of 3).

The same early run on the stitched placement of the layout that the flow
now builds (run ``stadel_ll_early_routed_margins``, content of commit
5a172f3) passes sdc (30 of 30), constrained (19 of 19) and exceptions
(3 of 3).
