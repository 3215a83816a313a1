Top: trunk clear of the straps, port buffers and clock buffers
===============================================================

Three faults of the layout of commit 43d0f09 (run ``stadel_ll_trunk_first``)
were traced to their causes and fixed in the top's flow. Each fix was built
from placement to GDS and judged by the project's checks (``make
checks-top``). The sign-off command was not run on these layouts.

Trunk under the M7 straps
-------------------------

The trunk stage's global route gave up the wide rule on six of the 26 trunk
nets. Its congestion report names six gcells, all on the trunk's row at the
root (x 1126 um), at the first quarter stage (x 489 um) and at the second
half stage (x 1763 um)::

    violation type: Vertical congestion
        srcs: net:trunk_h0_1_clock
        comment: capacity:0 usage:5 congestion:5
        bbox = (1126.0800, 178.5600) - (1127.0400, 179.5200)

Each of these gcells holds a trunk inverter under a pair of M7 straps, which
leave no vertical track and two horizontal ones, while a wire on the wide
rule needs five. The tree stage (``stadel_ll/cts.tcl``) now reads the M7
straps from the grid and moves each trunk cell a gcell (1 um) clear of them.
The trunk then routes with no rule given up, and the column taps spread less
(figures of the trunk stage at SS, on global routes)::

    stadel_ll_trunk_first  452.3, 458.9, 453.4, 459.7, 493.5, 491.0, 458.9, 459.4 ps
    stadel_ll_strap_clear  444.8, 448.7, 445.5, 451.6, 470.5, 467.1, 443.7, 447.3 ps

Columns 4 and 5 still arrive about 20 ps after the others. The cause was not
traced in these runs.

Port buffers
------------

The placement stage's setup repair takes out buffers that it finds useless,
port buffers too, and had left four crossbar inputs meeting logic directly
(electrical ``port_buffers`` in run ``stadel_ll_signoff_43d0f09``).

A first trial (run ``stadel_ll_port_buffers_held``, on the working tree of
commit 6a45907 with the trunk fix, not committed) held every port buffer
from repair. The buffers could then no longer be sized, and the hold repair
put two HB4 delay cells ahead of the fixed BUFx3 on ``pcs4_tx_ready``: setup
on extracted routes fell to -194.1 ps at ``u_port4/pcs_tx_ready``. That
change was dropped.

The placement stage now lists the ports that ``buffer_ports`` buffered and,
after setup repair, buffers again each one whose net reaches combinational
logic. A port on a register's input is left alone, since the sign-off run
on 43d0f09 passed such ports (``xbar0_rd_bank``, for example). In run ``stadel_ll_strap_clear`` 14 ports were buffered again,
all of them valid bits of the crossbar transmit inputs, among them the four
that the sign-off run named.

Clock buffers
-------------

With the two fixes above (run ``stadel_ll_strap_clear``, commit d66a775),
the latest CORE_CLK sink rose from 628.2 to 651.0 ps. Its clock path shows
a single slow stage in column 7::

    fanout  cap   slew   delay   time
         5  54.9  154.4   81.0  1324.5 ^ clkbuf_2_0_0_trunk_tap7_1_clock/Y (BUFx4_ASAP7_75t_SL)
         1   3.3   32.3   57.7  1382.2 ^ u_rbuf7.g_bank[0].u_hold_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)

The tree builder had chosen a BUFx4 for 55 fF of routed column wire. BUFx4 is
now left out of the top's clock buffers (commit a6f617c), and the smallest
is BUFx6f.

Results
-------

Figures of the project's checks, at SS unless named. Failing endpoints are
in parentheses.

==================================== ===================== ===================== =======================
Figure (top)                         stadel_ll_trunk_first stadel_ll_strap_clear stadel_ll_clock_buffers
==================================== ===================== ===================== =======================
run commit                           43d0f09               d66a775               a6f617c
setup on extracted routes (flow)     -11.2 ps              -23.8 ps              +1.1 ps
hold on extracted routes (flow)      -19.3 ps              -16.3 ps              -30.5 ps
column taps (trunk stage)            452.3 to 493.5 ps     443.7 to 470.5 ps     442.7 to 469.2 ps
CORE_CLK insertion, every sink       628.2 ps              651.0 ps              609.3 ps
CORE_CLK skew across the hierarchy   93.5 ps               112.7 ps              83.5 ps
RING_CLK skew                        106.1 ps              103.0 ps              64.9 ps
bank clocks, worst off plan          25.1 ps               34.4 ps               15.3 ps
hold buffers, share of cell area     19.04%                18.07%                19.73%
SLVT share of cells                  8.44%                 5.84%                 7.36%
cells                                129,895               127,177               130,941
utilization                          43.36%                43.31%                43.37%
flat func setup                      -9.9 ps (599)         -26.1 ps (389)        -16.8 ps (1,137)
flat func hold at FF                 -16.3 ps (60)         -21.0 ps (111)        -11.6 ps (28)
flat shift hold at FF                -15.9 ps (8)          -12.4 ps (4)          -1.8 ps (2)
flat shift hold at SS                -14.4 ps (1)          -16.0 ps (3)          +6.3 ps
router violations, wire loops        0, 1                  0, 1                  0, 0
==================================== ===================== ===================== =======================

Both skews now meet their 100 ps limit, and the bank clocks are 0.3 ps
outside their 15 ps tolerance. The flat functional setup misses are now the
crossbar transmit inputs into the port registers (worst
``xbar4_txb_data[213]`` to ``port_txb_data[1237]``), and the hold misses
at FF are still ``pcs<p>_tx_ready`` into the partitions. The route loop on
``clknet_2_1_0_trunk_tap0_1_clock`` is gone with the new tree.

Whole-design routing in the trunk stage
---------------------------------------

The trunk stage's detailed route lays 2.08 m of wire, the whole design's,
although its global route takes the trunk's 26 nets alone. The route stage
then routes globally only the nets without wires (39,104 in run
``stadel_ll_clock_buffers``). A trial that dropped every other net's guides
before that detailed route (run ``stadel_ll_trunk_guides``, not committed)
found none to drop, and the stage routed the same wire. How the router finds
the other nets' paths was not traced, and the trial was stopped.

A rebuild from placement at commit 2a18ac8, on the same partition views,
gave a final DEF and netlist equal to those of run
``stadel_ll_clock_buffers`` line for line, apart from their header lines.

What was not done
-----------------

- The sign-off command was not run on these layouts. Its electrical check is
  expected to pass the four ports that it named, whose nets now reach only
  buffers, but that was read from the DEF, not judged.
- The flow's own hold on extracted routes is worse (-30.5 ps) although the
  project's flat hold at FF improved. The flow times the partitions by their
  timing views and the flat check by their netlists, and the difference was
  not traced.
- Each fix was judged on one layout. The tree builder answers small changes
  in placement with changes of about 20 ps in the clock figures, so the
  share of each fix in the final figures is not known.
