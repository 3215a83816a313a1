The top's clocks repaired on sign-off parasitics, and the narrow port windows closed by threshold swaps
=======================================================================================================

Why
---

The top's layout of run ``stadel_ll_third_eco`` met most of the bars set
by the earlier runs named in the table at the end, but not all of them:
CORE_CLK insertion 710.1 ps (against 710.0 ps before the seven mends), bank
clocks 42.2 ps off their plan (against 31.2 ps), the capture group 18.7 ps
off (against 16.4 ps), and sign-off setup at SS short on 39 endpoints
(against 14 in run ``stadel_ll_defects``), flat setup on 3,333 (against
2,726).

Cause
-----

Probes of that layout on its final parasitics, one corner a session:

- Column 0's first tree buffer reached its input 28.5 ps after the tap
  inverter, against 12 to 15 ps in the other seven columns, since the tree
  stage had hung the clock gate of ``u_rbuf0.g_bank[1]``'s holding register
  on the tap net, about 100 um to the west. Column 0 and its partition pin
  (528.7 ps at SS) came late, and the pin set the insertion.
- One bank clock, ``u_rbuf0.g_bank[1]``, came 82 ps early: its gate hung on
  column 0's first tree net, whose wire it lengthened. The other bank clocks
  lay between -42 and -21 ps against the -40 ps plan; the late ones are
  gated behind the columns' deepest tree buffers.
- The earliest sinks of the capture group were seven read request registers
  of ``u_rbuf7`` on small leaves (-68.5 ps).
- The repair on sign-off parasitics loads the slow and fast corners in one
  session. The port budgets count from the register nearest the mean clock
  arrival, and that session picked a register 0.8 ps earlier than sign-off
  did, so it read a crossbar input at -0.5 ps where sign-off read -1.3 ps,
  and saw 8 setup misses where a session of the slow corner alone saw 47.
  The crossbar inputs and ``pcs<p>_tx_ready`` are padded for hold at FF,
  with setup at SS nearly spent, so neither repair could close them.

Changes
-------

========== =====================================================================
Commit     Change
========== =====================================================================
5f1b2da    Stages 10_clock (``flow/stadel_ll/clock_eco.tcl``) and 11_trim
           (``flow/stadel_ll/vt_trim.tcl``): delay buffers for the early bank
           clocks, in front of the gate's clock input, and for the early
           leaves of the capture group, as far as their sinks' hold allows;
           threshold swaps along the paths of ends short of setup or hold.
5e17789    The clock repair also feeds a gate on a tap net through a buffer
           beside the tap inverter, moves a partition clock pin more than
           10 ps after the earliest up its column's tree, and feeds a late
           bank gate through a buffer from the net above its tree buffer. A
           fourth repair round (11_eco, ``flow/eco.tcl``) on its extraction
           follows, and the threshold swaps become 12_trim.
3e65d34    The swaps for one side stop where the other side would keep less
           than 1.5 ps, below their 3 ps aim (on this layout the swaps came
           out the same as with the guard at 3 ps).
========== =====================================================================

The stages start from the third repair round's layout (9_eco), whose
placement, tree and routes are those of run ``stadel_ll_third_eco``; the
partition's layout and sign-off do not change.

What each stage did
-------------------

- 10_clock: u_rbuf0.g_bank[1]'s holding gate fed from the tap net through a
  BUFx12f beside the tap inverter; u_port2, u_port4 and u_port5's clock pins
  moved up to their columns' first tree nets; six delay buffers in front of
  column 0's two bank gates; seven late bank gates fed through a buffer from
  the net above their tree buffers; four delay buffers at the inputs of the
  capture group's earliest leaves (two more leaves were left alone, since a
  buffer there would have taken 7.7 ps of their sinks' hold at FF where they
  have 4.2 to 6.2 ps). 18 new cells, 40 nets routed again, no router
  violation.
- 11_eco, on 10_clock's extraction: 43 setup misses at SS (-28.6 ps, mostly
  the moved partitions' ``pcs<p>_tx_ready`` and crossbar inputs) and 3
  shift-mode hold misses at FF (-7.8 ps, into ``u_rbuf0.g_bank[1]``'s
  holding registers, now later) closed; 3,665 cells new or resized, 8,236
  nets routed again, no router violation.
- 12_trim, on 11_eco's extraction: 16 ends short of the 3 ps aim in setup
  swapped faster, 2 of the 84 short of it in hold swapped slower. Both
  corners in one session then read setup +3.0 ps and hold +0.1 ps.

Figures
-------

The project's checks on the final layout and its parasitics (run
``stadel_ll_clock_eco``, commit 3e65d34, eight threads):

====================================== ======================= =======================
Figure                                 stadel_ll_third_eco     stadel_ll_clock_eco
====================================== ======================= =======================
CORE_CLK insertion (cap 595 ps)        710.1 ps (a u_port0     689.3 ps (a holding
                                       flop)                   register of
                                                               u_rbuf2.g_bank[1])
Partition clock pins at SS             508.8 to 528.7 ps       497.1 to 515.3 ps
CORE_CLK skew, unscheduled flops       71.5 ps                 49.8 ps
Bank clocks, worst off -40 ps          42.2 ps (fails)         14.1 ps (passes)
Capture group, worst off -50 ps        18.7 ps (fails)         14.8 ps (passes)
SLVT share of cells                    2.71%                   2.74%
Hold buffers, share of cell area       8.03%                   8.11%
Cells                                  104,160                 104,545
Utilization                            43.05%                  43.07%
Flat func setup at SS                  -31.9 ps (3,333)        -11.7 ps (1,531)
Flat func hold at FF                   +12.5 ps                +8.9 ps
Flat shift hold at SS / FF             +24.8 / +7.9 ps         +24.4 / +7.6 ps
====================================== ======================= =======================

The flow's timer on the final layout and parasitics, one corner a session,
with outputs timed as sign-off times them: setup at SS +3.5 ps, hold at FF
-0.0 ps on one crossbar input (``port_txb_data[915]``), shift hold +24.4 ps
(SS) and +7.6 ps (FF). Before the clock repair the same reading gave
-7.9 ps on 47 ends at SS and +0.6 ps at FF.

Sign-off
--------

The command's slack and electrical checks on the layout of run
``stadel_ll_clock_eco`` (run ``stadel_ll_slack_3e65d34``, one job, 71
minutes of checks, excerpt in ``runs/signoff/``)::

  FAIL   slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row stadel_ll:slack:setup/func/SS: remove the row
  PASS   electrical   13 of 13 items passed

Every timing item passes; the only failure is the open row of the setup
miss that this layout closed, which was then removed from
``signoff/pending``. Run again with the row removed, at commit d3cb01e on
the same layout (run ``stadel_ll_slack_d3cb01e``, 76 minutes of checks,
excerpt in ``runs/signoff/``), both checks pass with the same figures::

  PASS   slack        36 of 36 items passed
  PASS   electrical   13 of 13 items passed

Against the sign-off run of the layout before:

========================================== ===================== =====================
Figure                                     stadel_ll_slack       stadel_ll_slack
                                           _a12d3b1              _3e65d34
========================================== ===================== =====================
Func setup at SS                           -7.7 ps (39 ends,     +2.5 ps
                                           -29.6 ps in all)
Func setup at TT / FF                      passes                +108.9 / +162.9 ps
Output budgets at SS (setup)               +108.9 ps             +115.4 ps
Output hold at FF                          passes                +36.6 ps
Func hold at SS / TT / FF                  +45.7 / +27.0 /       +45.7 / +27.4 /
                                           +1.3 ps               +0.5 ps
Shift hold at SS / TT / FF                 +24.9 / +14.9 /       +24.4 / +14.1 /
                                           +7.9 ps               +7.6 ps
Slew                                       every pin within its  every pin within its
                                           limit                 limit
========================================== ===================== =====================

The worst setup end is a crossbar transmit input
(``xbar5_txb_data[17]`` into ``port_txb_data[1297]``), the worst hold end
another (``xbar3_txb_data[147]`` into ``port_txb_data[915]``, +0.5 ps at
FF, which the flow's timer read at -0.0 ps). These inputs' windows between
setup at SS and hold at FF are a few picoseconds wide (DR20), and the
threshold swaps cannot widen them: the worst hold end's four path cells are
RVT already.

The command's lvs check alone on the same layout passes (run
``stadel_ll_lvs_3e65d34``, 26 minutes, excerpt in ``runs/signoff/``)::

  PASS   lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Its routing check alone passes too (run ``stadel_ll_routing_f6ab2cb``, 110
minutes)::

  PASS   routing      5 of 5 items passed
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The items read 0 rule violations, 0 of 124,537 signal nets open, 0 shorts
and no net above M7. The check reads the die in 15 strips twice, on two
gcell grids (2.428 um and 3.042 um). Its strip reports listed 91 markers in
the first pass and 33 in the second, mostly end-of-line keep-out and
spacing on M3, while its list of violations is empty; its report does not
say how the strips' markers were judged. Earlier runs of this check were
stopped before their verdict, and their counts came from those strip
reports.

The logic, placement, grid, macro, corner and parasitics checks, run
together with ``--only`` (run ``stadel_ll_rest_f6ab2cb``, 128 minutes),
all pass: size, structure, equiv and rtl (with ``scan_en`` and the
partitions' chain inputs held at 0), crossings, placement, macros, grid,
corners and parasitics. The antenna check has nothing to judge, since the
kit has no antenna rules.

A run of power and ir together (run ``stadel_ll_ir_ff7b871``) passed power,
13 of 13 items, after 26 minutes. Its ir check then analysed VDD, whose log
reads a worst drop of 0.78% at 0.122 W, and the run was stopped after 77
minutes while it analysed VSS, to land the records within the session. It
wrote no report, so ir has no verdict on this layout. The drc check was not
run on this layout.

Against the bars it had to meet
-------------------------------

========================================== ===================== ===================== ===========
Figure                                     Bar (run)             This layout           Met
========================================== ===================== ===================== ===========
SLVT share of the top's cells              25%                   2.74%                 yes
Sign-off slew                              no violation          none                  yes
CORE_CLK insertion                         710.0 ps              689.3 ps              yes
                                           (capture_schedule)
Hold buffers, share of cell area           22.17%                8.11%                 yes
                                           (capture_schedule)
Bank clocks, worst off plan                31.2 ps               14.1 ps               yes
                                           (capture_schedule)
Capture group, worst off plan              16.4 ps               14.8 ps               yes
                                           (capture_schedule)
Sign-off func setup at SS                  -18.3 ps, 14 ends     +2.5 ps, none         yes
                                           (defects)
Sign-off output budgets                    +30.2 ps (defects)    +115.4 ps             yes
Flat func setup at SS                      -40.8 ps, 2,726 ends  -11.7 ps, 1,531 ends  yes
                                           (defects)
Sign-off func hold at SS / TT / FF         +28.0 / +14.4 /       +45.7 / +27.4 /       no at FF,
                                           +0.9 ps (defects)     +0.5 ps               by 0.4 ps
Sign-off shift hold at SS / TT / FF        +21.5 / +12.1 /       +24.4 / +14.1 /       yes
                                           +6.9 ps (defects)     +7.6 ps
Flat func hold at FF; shift at SS / FF     +8.1; +21.5 / +7.0    +8.9; +24.4 / +7.6    yes
                                           ps (defects)          ps
========================================== ===================== ===================== ===========

Sign-off's functional hold at FF passes by 0.5 ps, 0.4 ps less than in run
``stadel_ll_defects`` (``stadel_ll_slack_421bd3b``) and 0.8 ps less than in
run ``stadel_ll_third_eco``. The worst end is a crossbar transmit input,
whose budget counts from the register nearest the mean arrival. After the
fourth repair round the threshold swaps read 84 ends under 3 ps of hold at
FF, all but one crossbar inputs, with their setup at SS nearly spent, and found a slower
flavour within the 1.5 ps setup guard for only two of them (the worst end's
four path cells are RVT already).

Rebuilt from an empty build folder
----------------------------------

Commit c4fd27b removed a comma from the skew schedule's reason text; the
top's clock stages read only the first five fields of each row, which it
left as they were. On a new machine, at the content of that commit, ``make
THREADS=8 final-port views-port`` and then ``make THREADS=8 final-top
views-top`` rebuilt both levels from synthesis in an empty build folder,
the top in about 83 minutes. ``make THREADS=4 checks-top`` on the rebuilt
top gave every figure of the table above as it stands for this run: 104,545
cells, SLVT 2.74%, hold buffers 8.11%, utilization 43.07%, CORE_CLK
insertion 689.3 ps (spread 195.9 ps), skew 49.8 ps, flat func setup at SS
-11.7 ps on 1,531 ends, flat func hold at FF +8.9 ps, and shift hold +24.4
ps (SS) and +7.6 ps (FF). The GDS and DEF were not compared byte for byte
with the earlier build, which was not kept.

What was not run
----------------

The top's ir check has no verdict on this layout and its drc check was not
run on it, nor its whole run with the timing audits (the 'tool:' row in ``signoff/pending``).
The top's mutant draw and bench were not run again; the RTL did not
change.
