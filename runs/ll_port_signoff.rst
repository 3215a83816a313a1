Sign-off runs
=============

Current run
-----------

The partition ``ll_port`` passes the sign-off command's whole run
(``signoff run signoff/ll_port.toml -j 6``, SIGNOFF PASS, run
``ll_port_signoff_f15125a``, 75 minutes beside a CI run, excerpt
``runs/signoff/ll_port_signoff_f15125a.txt``) with the checkout of commit
f15125a. Its layout is the one that ``make THREADS=8 final-port
views-port`` rebuilt on a new machine from an empty build folder at the
content of commit c4fd27b (run ``ll_port_rebuild_c4fd27b``), the first
build after the skew schedule's reason lost the comma that had stopped the
partition's final stage. Its bench, gatesim and mutants checks simulated
the whole chip's RTL with the bench of f15125a. The figures: setup +13.8 ps
and hold +6.1 ps over every mode and corner, 26.6 mW on the workload,
static IR drop 0.34%, 55,357 synthesized cells (14,010 registers), 70,650
placed cells, line and branch coverage 99.2% and 99.2%, mutants 29 of 30
and 20 of 20 in control logic, and the DRC deck clean on the windows it drew
(19,668 markers in 12 rules that stock blocks also break, not judged). Its
record check compares them with ``runs/signoff.csv`` and passes, 38 of 38.

The run before it on the same layout (run ``ll_port_signoff_36e62b7``, the
bench of commit 36e62b7, excerpt ``runs/signoff/ll_port_signoff_36e62b7.txt``)
also passed with the same figures but mutants 28 of 30. Its survivors were
mutant 0, bit 1 of the first word's lane mask in the lane decode, which the
bench of f15125a now catches (``runs/bench_first_word_cut.rst``), and
mutant 29, which holds the VL check of a link packet's bit 23 at legal
(``rtl/port/rx_link.sv`` line 72) and still survives (``signoff/pending``,
bench_weaknesses). Every figure of both runs but
the mutants and the bench's own time (46 s and 44 s, with other runs on
the machine) equals run ``ll_port_signoff_f1c06ec``'s.

Earlier runs
------------

Run ``ll_port_signoff_952b1cb`` passed on the RTL and budgets of commit 69ba060 and
the layout built from the content of commit 5a172f3, with the checkout of
commit 952b1cb. The excerpt of its report is ``runs/signoff/ll_port.txt``,
written by ``runs/signoff/excerpt.py``. Its main figures: setup +0.6 ps and
hold +9.6 ps over every mode and corner, 26.5 mW on the workload, 55,506
synthesized cells (14,008 registers), 71,079 placed cells, static IR drop
0.39% against the partition's 1%, and the DRC deck clean on the 45 of 224
windows it drew (21,069 markers in 12 rules that stock blocks also break,
which the command does not judge). It took about 40 minutes beside the top's
timing run.

It came in two runs. The first, with --record (run ``ll_port_record``,
checkout of commit 3e1dad2, excerpt ``runs/signoff/ll_port_record.txt``),
wrote the current figures to ``runs/signoff.csv`` and passed every check but
record, which failed only because the pending row for the stale figures had
nothing left under it. Commit 952b1cb keeps the figures and drops that row,
and the second run compares them and passes.

Before that, a whole run on the same layout without --record (run
``ll_port_signoff_5a172f3``, excerpt ``runs/signoff/ll_port_ready.txt``)
had failed only record, since ``runs/signoff.csv`` then held the previous
design's figures (54,013 synthesized cells, setup +26.3 ps).

The partition's earlier pass, on the layout built at commit a6e7122 (the
status fix of commit f1d3402 and the shift-mode repair on extracted routes
of commit e27b395), gave setup +26.3 ps and hold +11.8 ps over every mode
and corner, 26.2 mW and 54,013 synthesized cells, in 81 minutes at three
jobs.

The partition's final parasitics and timing views are now extracted in
openroad (commit 865bc8b), as sign-off extracts them; the partition's
layout is unchanged by that, and the sign-off command extracts its own
parasitics in any case. Its SS parasitics equal the flow's for every net.

The later commits up to ec95712 leave the partition's layout as it was. A
rebuild of the partition from a clean folder at commit ec95712 gave a
netlist and DEF byte for byte equal to the signed-off ones (the GDS differs
in its header only).

The first whole run of this layout's predecessor, built at commit f1d3402,
failed one item: shift-mode hold at FF, -6.8 ps from
``u_rx_lanes.crc_lane[4]`` to the SI pin of ``u_rx_lanes.lane_data[99]``,
and the same path at TT. The scan paths are timed in shift mode alone, whose
hold the flow had last repaired on global routes. The route stage now repairs
that mode on the extracted routes too, which brought the partition's shift
hold to +12.1 ps in the flow and the item to a pass.

The previous pass, on the layout of commit e04f351's flow and the RTL of
commit 2a0f62d, gave setup +32.6 ps, hold +2.5 ps and 23.6 mW.

Four earlier whole runs of the partition failed, each on an item mended
before the next:

============================== ================================================ ===============================
Failed item                    Cause                                            Fix
============================== ================================================ ===============================
slack, hold at FF -38.1 ps     the route stage repaired the slow corner only    repair at SS and FF, and on
                                                                                extracted routes
sdc, input delay               a minimum input delay without the reference      both delays on the reference
                               pin dropped it from the maximum too              pin, budget -170 ps
crossings                      RX and ring lockups ended on CORE_CLK ports      chain ports on their own clock
gatesim, seed 2                RTL assertions fired before reset had acted      assertions wait 16 cycles
design, tool switches and      a simulation-only flag, then checks bound from   the 16-cycle guard inside the
bench reaching inside          the bench                                        assertion itself
electrical, shift slew 335 ps  the scan enable's tree, constant in both modes,  its cells sized to x4 and held
                               was sized down by later repairs
============================== ================================================ ===============================

The exceptions check notes two false paths inside one clock that it does not
prove. The functional false path to the scan flops' SI pins rests on the
equivalence runs, which prove the netlist equal to the RTL with scan_en at 0,
where no SI pin is read. The shift-mode false path to their D pins rests on
the netlist scan shift simulation, which shifts a pattern through every chain
(``make netlist-checks``).

The top's whole runs are described in ``runs/stadel_ll_status_fix.rst``.
