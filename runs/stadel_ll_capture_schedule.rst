Crossbar capture registers scheduled early
==========================================

Why
---

On the layout of commit 8155ff5 the sign-off timing (run
``stadel_ll_slack_8155ff5``) missed functional setup at SS by 21.0 ps on 34
crossbar transmit inputs, with their hold at FF met by 0.1 ps. A probe of
that run's own database, one corner a session as sign-off loads it, gave the
cause:

- The budgets' reference register sits at the mean arrival of the top's
  13,210 registers (583.3 ps at SS, 455.1 ps at FF), but its early and late
  arrivals lie about 9.5% either side (527.5 and 639.0 ps at SS), because
  the kit's pin capacitance ranges add to the 5% derates. No reconvergence
  credit is given between the reference pin of an input delay and the
  capturing register.
- A capturing register at the mean therefore starts about 95 ps behind at
  SS (639.0 ps late reference against 543.9 ps early capture on
  ``port_txb_data[1336]``), and hold at FF asks for padding of the same
  kind (122.3 ps on ``port_txb_data[1324]``), which takes 2.65 times as long
  at SS (324.6 ps of hold cells on the setup path).
- The partitions' inputs behind those registers had 95.0 ps of hold to
  spare at FF and 177 ps of setup at SS.

An early capture register needs less padding, and the padding shortens by
more at SS than the setup that the offset costs. The review of the change
gave DR20 to DR24 (``doc/design_review.rst``).

Means tried for the offset
--------------------------

Each row is the tree stage's own report (``cts.log``) of the group's
offsets at SS against the mean of the unscheduled registers, planned at
-50 ps.

=============================================== ======================= ===========================
Means                                           Offsets (mean)          Outcome
=============================================== ======================= ===========================
Leaf buffers copied for the group, moved up     -58.8 to +42.7 ps       stopped after the tree:
the column tree once                            (+0.7 ps)               a moved buffer keeps its
                                                                        place and gets a long input
                                                                        wire from its new net
The same, moved up in three passes              -85.0 to +18.9 ps       stopped in the repair:
                                                (-22.4 ps)              setup -34.3 ps on 1,256
                                                                        ends after its first round
A tree of its own, rooted on the tap net        +114.0 to +160.4 ps     stopped after the tree: the
                                                (+132.9 ps)             root became one more sink
                                                                        of the column's tree
A tree of its own, rooted on a copy of the tap  -58.0 to -39.0 ps       kept (run
inverter, with 42 delay buffers at the roots    (-52.1 ps)              stadel_ll_capture_schedule)
=============================================== ======================= ===========================

The kept means puts each column's group on a net of its own, driven by an
inverter beside the tap inverter on the same trunk net. The tree builder
builds a three-level tree there against six or seven levels for the column,
and delay buffers at the root bring the group's mean to the plan.

The layout of run stadel_ll_capture_schedule
--------------------------------------------

Content of commits 7a9b0ac and 5e04353, ``make final-top`` from the
stitched placement, four threads. The repair on sign-off parasitics also
repairs shift-mode hold and puts port buffers back. Sign-off's timer on
the final parasitics, one corner a session (the probe that loads the
layout as the sign-off command does):

========================== ============================ ==========================
Check                      Layout of commit 8155ff5     This layout
========================== ============================ ==========================
Func setup, SS             -21.0 ps (34 ends)           -20.5 ps (16 ends)
Func hold, FF              -0.1 ps (1 end)              +2.3 ps
Shift hold, SS             +4.0 ps                      +15.0 ps
Shift hold, FF             -2.6 ps (1 end)              +4.8 ps
========================== ============================ ==========================

The crossbar transmit inputs now meet setup but for five ``port_txb_data``
ends within 0.9 ps. What misses is elsewhere:

- ``pcs<p>_tx_ready`` into ports 4 to 7, -7.0 to -20.5 ps, with 2.3 to
  9.1 ps of hold at FF. The group's offset moves the mean that every budget
  counts from by about -8.5 ps, and these inputs, whose window was about
  15 ps wide on the layout of commit 8155ff5 (setup -1.2 ps with hold
  +6.0 ps), pay for it in both checks (DR21).
- The crossbar read requests into ``u_rbuf<p>.request_*``, -7.0 to
  -18.8 ps, with 5.8 to 12.9 ps of hold at FF, for the same reason.
- Three crossbar outputs, ``xbar2_txb_credit`` (-8.9 ps),
  ``xbar2_rdata[113]`` and ``xbar0_rdata[217]`` (under 1 ps), with over
  160 ps of hold at FF.

Trials not kept
---------------

- The read request registers added to the group (layout built to its
  repair from the same content with the pattern widened): func setup at SS
  -21.0 ps on 180 ends, now on crossbar outputs of port 6, and hold at FF
  -0.1 ps on one end. The larger group moves the mean further.
- Repair rounds of one corner a session (hold at FF, then setup at SS with
  the padding of failing paths swapped to SLVT, then hold at FF): the hold
  rounds pad without seeing SS, and the last one left func setup at SS at
  -86.1 ps on 1,985 ends with hold +4.9 ps.
- A third round of the two-corner repair with the same swap: the repair's
  timer read -67.8 ps on 1,245 ends at SS where sign-off's reads -20.5 ps
  on 16, on the same layout and parasitics. The timers differ on outputs:
  the repair's timer gives ``xbar2_txb_credit`` a required time of
  964.2 ps at SS, sign-off's 1,067.7 ps, for the same arrival (1,076.2 ps),
  so the repair works on outputs that sign-off passes and cannot judge the
  ones that it fails (``tools/README.rst``).

Sign-off timing and electrical
------------------------------

The sign-off command's own run on this layout (run
``stadel_ll_slack_5e04353``, ``--only slack,electrical``) agrees with the
probe to the tenth of a picosecond. From ``runs/signoff/stadel_ll_slack_5e04353.txt``::

  FAIL   slack        34 of 38 items passed
         fail setup/func/SS: -0.020528 ns (at least 0), pcs7_tx_ready to u_port7/pcs_tx_ready; 13 of 22644 endpoints miss
         fail output_setup/func/SS: -0.008903 ns (at least 0), pin_txb_credit[2]$_DFF_P_/QN to xbar2_txb_credit; 3 of 5601 endpoints miss
  FAIL   electrical   13 of 14 items passed
         fail pending/port_buffers: nothing fails under the pending row stadel_ll:electrical:port_buffers: remove the row

Every hold check passes (func FF +2.3 ps, shift FF +4.8 ps), and so does
the port buffer check; their pending rows are removed. The other failing
items were those rows.

Open
----

The misses above stay in ``signoff/pending``. The hold padding's share
(22.17% against 24.39%), the SLVT share (12.4% against 17.0%) and the
insertion (710.0 ps against 688.9 ps) are in the README's table, measured
on this layout. The other layout checks (ir, lvs, power, drc and routing)
were not run on it: a run of the first group beside the timing run was
stopped after 14 minutes with 3 GB of memory left, and a second run of them alone (run ``stadel_ll_rest5_5e04353``) after 22 minutes with 3 GB left and no check finished.
