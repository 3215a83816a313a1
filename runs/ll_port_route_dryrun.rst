Port partition clock tree and routing dry run
=============================================

This run took the port partition, ``ll_port``, from synthesis through the
clock tree, timing repair, routing, the final DEF and GDS, the abstract and
the three timing views. It is a dry run of the new stages. The RTL in
``rtl/port`` was being reworked for timing at the same moment, so the run
used the working tree on top of commit 87c6b37, not a commit. The figures
below describe the scripts and this RTL, and they move with every change of
it.

Setup
-----

You can rebuild the run with::

  make synth-port place-port cts-port route-port final-port views-port picture-port-routed \
    BUILD=DIR BUILD_ROOT=DIR THREADS=4

Every output moves with ``BUILD`` and ``BUILD_ROOT``, and nothing was written
to the default build folder. The times are wall times on four threads, from
one make call of 3 min 27 s.

=========================  ==========================================================  ======
Target                     What it does                                                Time
=========================  ==========================================================  ======
``synth-port``             synthesis at SS in RVT, LVT and SLVT                        12 s
``place-port``             floorplan, scan flop swap, placement                        17 s
``cts-port``               trees, constraints read again, setup and hold repair at     69 s
                           SS and FF, detailed placement; reports at SS and at FF      8 s
``route-port``             global route, detailed route on M2 to M6, antenna check,    32 s
                           fill, the router's checks
``final-port``             final DEF, netlist and database, extraction to SPEF,        6 s
                           GDS, timing reports on the extracted wires                  12 s,
                                                                                       10 s
``views-port``             abstract, then one session each for the slow, typical and   1 s,
                           fast views                                                  26 s
``picture-port-routed``    ``doc/images/ll_port_routed.png``                           15 s
=========================  ==========================================================  ======

Synthesis gave 53,939 cells, 13,877 of them registers, and 8,414.6 um2. The
outline is 310.176 x 63.450 um (core 308.016 x 61.290 um, 227 rows), and
placement left CORE_CLK at -8.0 ps worst and -48.3 ps total at SS, before
any tree.

Clock tree
----------

``flow/ll_port/cts.tcl`` estimates clock wires on M5 and builds the trees of
CORE_CLK, RX_CLK and RING_CLK from SLVT buffers with the skew bounded at
40 ps. It then sets ``clock_tree_built``, reads the functional constraints
again so that the port budgets count from the mean arrival of the built
tree, repairs setup, repairs hold at SS and FF with a margin, and legalizes.
The tree took 584 buffers. Every one of the 23 clock gates has its own
branch (3 to 57 buffers behind each gate), and the clock reaches the gates'
own clock pins 49 to 150 ps after the root (routed, SS), ahead of their
flops.

Insertion is the late arrival at each flop's clock pin at SS, with the 5%
late derate, counted from the input of the tree's root buffer. The driving
cell that the constraints put on the clock pin stands for the top's last
clock buffer, and its delay (5 to 17 ps) is given apart. Skew is the spread
of the late arrivals among flops, and the second skew figure takes the late
arrival against the early one, so it holds both derates.

==========  =============================  ========================  =========================
Clock       Insertion min / max / mean ps  Skew ps (with OCV)        Insertion max with the
                                                                     driving cell ps
==========  =============================  ========================  =========================
CORE_CLK    185.5 / 200.8 / 190.7          15.3 (43.5)               215.6
RX_CLK      151.5 / 157.9 / 154.2          6.4 (29.1)                175.2
RING_CLK    132.8 / 133.5 / 133.2          0.7 (18.4)                139.3
==========  =============================  ========================  =========================

These are placement estimates. On the routed and extracted layout the same
report reads lower:

==========  =============================  ========================  =========================
Clock       Insertion min / max / mean ps  Skew ps (with OCV)        Insertion max with the
                                                                     driving cell ps
==========  =============================  ========================  =========================
CORE_CLK    168.2 / 187.0 / 177.1          18.7 (43.3)               199.3
RX_CLK      140.4 / 150.3 / 145.6          9.9 (30.4)                164.4
RING_CLK    113.9 / 115.1 / 114.5          1.1 (16.7)                120.5
==========  =============================  ========================  =========================

The partition's share of the CORE_CLK cap is 200 ps, or 210 ps with the
derate (the specification, section Clock tree and skew schedule). Routed,
CORE_CLK stays inside it both ways. At the tree stage the estimate with the
driving cell is 5.6 ps over, which the report's check does not count.

Repair took setup from -31.3 ps after the tree to +16.2 ps, and hold repair
then padded every path to 20 ps at both corners:

======================  ==================  ==================
Figure                  SS                  FF
======================  ==================  ==================
setup worst, total      +11.8 ps, 0 ps      +196.1 ps, 0 ps
hold worst, total       +23.9 ps, 0 ps      +17.9 ps, 0 ps
======================  ==================  ==================

The hold buffers are 2,041 cells of 167.5 um2, 1.64% of the 10,233.7 um2 of
cells. SLVT cells are 6,562 of 63,473 (10.3%), and utilization is 54.2%.

Hold margin
-----------

The first run of the same RTL repaired hold with 10 ps in hand. Routing and
extraction then took 7 ps of that at FF, and the worst fast-corner hold came
out at +1.0 ps, under the 4 to 6 ps by which hold inside a block reads worse
in flat timing of the top. A margin of 20 ps was kept, after a third run of
the same RTL (from a copy of the checkout, through ``final-port``) showed
what 30 ps costs.

=============================  ===================  ===================  ===================
Figure                         Margin 10 ps         Margin 20 ps         Margin 30 ps
=============================  ===================  ===================  ===================
hold buffers                   1,036 (0.91%) [#]_   2,041 (1.64%)        12,659 (8.67%)
hold buffers driving only SI   not counted          471                  9,757
setup SS after repair          +16.2 ps             +11.8 ps             +16.0 ps
hold FF after repair           +7.9 ps              +17.9 ps             +27.9 ps [#]_
setup SS routed                +4.6 ps              +7.1 ps              not routed
hold SS routed                 +6.7 ps              +9.9 ps              not routed
hold FF routed                 +1.0 ps              +4.8 ps              not routed
=============================  ===================  ===================  ===================

.. [#] That version of the list counted the buffers of hold repair alone.
   Setup repair adds hold buffers too (35 in this run), and the list now
   takes both.

.. [#] In the repair session with both corners. The run stopped there,
   because the report failed the 8% hold-buffer limit.

The step from 20 to 30 ps is the scan inputs. Until the chains are stitched
each SI pin takes its own flop's QN, and although ``scan_en`` is held low in
functional mode, the SI hold check is still timed, and most of those checks
had under 30 ps of slack at FF. A functional-mode exception on the hold checks of the scan
flops' SI pins, with ``scan_en`` held at 0 as its reason, would take these
buffers out (the constraints were not changed in this run). Once the chains
are stitched, SI hold belongs to the shift mode.

The remaining fast-corner misses of the 20 ps margin lie at the RX_CLK input
registers (``u_rx_input.in_lstart``, ``in_gend``, ``in_dstart``), whose hold
depends on the port wires that routing laid. Away from them the worst
fast-corner hold is 18.4 ps.

Routing
-------

``flow/ll_port/route.tcl`` routes globally and stops there unless no layer
overflows. It then routes in detail on M2 to M6, checks antennas, fills the
rows and counts what the router left.

==========  ==========  ========  =======  ========
Layer       Resource    Demand    Usage    Overflow
==========  ==========  ========  =======  ========
M2          592,416     118,183   19.95%   0
M3          913,020     220,234   24.12%   0
M4          692,538     228,760   33.03%   0
M5          651,970     117,568   18.03%   0
M6          452,094     138,612   30.66%   0
total       3,302,038   823,357   24.93%   0
==========  ==========  ========  =======  ========

The tightest gcell asks for 115% of what detailed routing fills, and 2.0% of
the die is above 100%. On the global routes setup read -17.7 ps. Detailed
routing closed in 25 s, its violations falling 5,577, 1,514, 515, 151, 39
and 0 over its first iterations. The route report ends::

  antenna: 0 violations, 0 layers with antenna rules in the technology LEF
  fill: 305472 filler cells
  router violations 0, wiring faults 0
  unrouted nets 0

Wire length is 86,611 um on M2, 129,237 on M3, 128,621 on M4, 62,613 on M5
and 66,993 on M6.

Final layout and views
----------------------

``final-port`` writes the layout before extraction, because extraction drops
the router's patches from the database.

===============================  ====================================================
File                             Content
===============================  ====================================================
``final/ll_port.def``            routed layout, the file that sign-off names
``final/ll_port.odb``            the same database, for the views
``final/ll_port.v``              netlist without taps and fillers
``final/ll_port.spef``           extracted wires
``final/ll_port.gds``            236 cells and via cells, 1,087,874 instances, 715,680
                                 of them vias, 105.5 MB
``views/ll_port.lef``            310.176 x 63.450 um, 1,953 signal pins and the M6
                                 supply straps, M1 to M6 blocked over the whole block
``views/ll_port_slow.lib``       SS, 0.63 V, 100 C
``views/ll_port_typical.lib``    TT, 0.70 V, 25 C
``views/ll_port_fast.lib``       FF, 0.77 V, 0 C
===============================  ====================================================

On the extracted wires setup is +7.1 ps worst at SS with no failing
endpoint, and hold is +9.9 ps at SS and +4.8 ps at FF. The equivalence
checker proved ``final/ll_port.v`` equal to the RTL of the run in 14 s, with
``scan_en`` held at 0 and ``scan_out`` left out as in ``equiv-port``.

The GDS is streamed from the DEF with the platform's layer map and the
technology LEF given by absolute path, and the cells stay instances of their
drawn layouts. Each view is written in a session with one corner loaded,
from a copy of the functional constraints without ``set_driving_cell``. The
views do differ by corner:

=========  ===========================  ======================================
View       CORE_CLK tree path min /     Clock-to-output of ``pcs_tx_valid``
           max ps                       ps
=========  ===========================  ======================================
slow       146.5 / 173.1                375.6
typical    114.8 / 135.1                265.3
fast       97.6 / 116.2                 205.5
=========  ===========================  ======================================

The values are at zero input slew.

The top's flow looks for ``ll_port/views/ll_port.lef`` and
``ll_port_slow.lib`` under its ``BUILD_ROOT``. Run through placement in the
same build folder, it read both and placed the eight partitions at
157,445.3 um2 (8 x 310.176 x 63.450 um). It warns that 48 ``scan_out`` pins
have no arc, because the RTL ties them low until the chains are stitched.
The top's own slack is outside this run.

Checks seen to fail
-------------------

Each check that these stages add was run once on a bad input made from this
run's files:

=================================================  ==============================================
Bad input                                          Result
=================================================  ==============================================
routing layers cut to M2 and M3                    global route overflow 26,357, detailed routing
                                                   not started
the placed database, with no tree                  insertion, skew (CORE_CLK, RX_CLK) and
                                                   gate_branches FAIL
limits of 0.5% hold buffers and 5% SLVT            hold_buffers and slvt FAIL
an abstract with the RING_CLK pin removed          abstract stops, 1 port missing
the technology's own LEF path, which counts        stream stops, no such file
from the DEF's folder
no technology LEF                                  stream stops on 663,508 reader warnings
                                                   (vias unknown)
only the RVT cell GDS                              stream stops, 162 cells have no layout
a ``set_driving_cell`` line continued on the       the view constraints are refused
next line
=================================================  ==============================================

Without the warning check, the stream with no technology LEF wrote a GDS
with 40,584 vias in place of 715,680, and only a warning said so.

What failed or went unchecked
-----------------------------

- The RTL was the working tree during rework, not a commit. The setup
  figures, met here at SS by 7.1 ps, rest on it.
- No timing repair runs after routing. Fast-corner hold at the RX_CLK input
  registers is +4.8 ps, under the 4 to 6 ps that flat timing of the top can
  take from it.
- The ASAP7 technology LEF has no antenna rules, so the antenna check ran
  and judged nothing.
- The sign-off command was not run, nor DRC or LVS on the GDS. Static drop
  was not estimated again on the routed layout.
- The floorplan check (``flow/check_floorplan.tcl``) stops on the routed DEF
  in its ``routing_layers`` item, because the wire object there has no
  ``getShapes`` method. It has only judged placed DEFs so far. The router's
  wire lengths show wire on M2 to M6 alone.
- The scan chains are not stitched. SI takes the flop's own QN, shift mode
  was not repaired, and the 48 scan outputs have no arc in the views.
- The views keep the constraints' 5% derates. A top that derates the
  partition's cell again counts the derate twice on the paths inside it.
- The abstract blocks M1 to M6 over the whole block, pin layers included.
  The specification has the top cross the partitions on M5 to M7, which this
  abstract leaves to M7. Whether the top's router reaches the M4 and M5 edge
  pins will only show when the top is routed.
- The timer's own skew report counts the clock gates' pins, reached early on
  purpose, so it reads 121.1 ps for CORE_CLK. Among flops the spread is
  18.7 ps.
- The partition is 53,939 cells against the 23,000 planned.
