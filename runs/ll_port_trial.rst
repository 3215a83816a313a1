Port partition placement trial
==============================

This run took the port partition, ``ll_port``, from synthesis through
floorplan, scan flop swap, power grid and global placement, and ran the
partition's CI gate, the floorplan and scan check, the equivalence check and
the sign-off command's early groups on the result. The RTL was the first
complete version of ``rtl/port``, with the package at ``ARB_TABLE_DEPTH`` 16
and ``TXD_DEPTH`` 10. Timing is at SS with the functional constraints, ideal
clocks and wires estimated from the placement, so every slack below is an
estimate before the clock tree.

Setup
-----

You can rebuild the run with ``make ci-port report-port picture-port
depth-port equiv-port early-port``. Every stage writes a database and a DEF to
``build/ll_port/``, and the placement report is ``build/ll_port/reports/place.rpt``.
The times are wall times on four threads.

==========================  ========================================================  =====
Target                      What it does                                              Time
==========================  ========================================================  =====
``synth-port``              synthesis at SS in RVT, LVT and SLVT                      9 s
``floorplan-port``          outline, rows, tracks, taps, pins, power grid             2 s
``scan-port``               every plain flop swapped for its scan twin                1 s
``place-port``              timing-driven global placement, port buffers, repair,     13 s
                            detailed placement, the netlist for equivalence
``gate-port``               the CI gate (constraints, endpoints, macros, supplies)    2 s
``check-floorplan-port``    the floorplan and scan check                              2 s
``report-port``             timing, failing paths, congestion, static drop            12 s
``picture-port``            ``doc/images/ll_port_placed.png``                         8 s
``depth-port``              synthesis at three arbitration table depths               25 s
``equiv-port``              the placed netlist against the RTL                        17 s
``early-port``              the sign-off command's early groups on the placed DEF     198 s
==========================  ========================================================  =====

``ci-port`` runs synthesis through the gate and the floorplan check, 29 s in
all.

Synthesis
---------

Synthesis reads the three Vt flavours and sets the clock from the functional
constraints. It gives 49,274 cells, 12,939 of them registers, and 7,758.1 um2.
Its own layout estimate misses the 888.88 ps clock by 368 ps::

    Note: [FLOW-040] 49274 cells, 12939 of them registers, area 7758.1; the clock of 889 ps is missed by 368 ps

The partition was planned at 23,000 cells. The arbitration table depth moves
the count by about 180 to 200 cells an entry:

=====================  ========  =========  ==========  ==========================
``ARB_TABLE_DEPTH``    Cells     Registers  Area um2    Estimated miss of CORE_CLK
=====================  ========  =========  ==========  ==========================
16                     49,274    12,939     7,758.1     368 ps
32                     52,551    13,325     8,160.2     353 ps
64                     58,213    14,095     8,825.4     387 ps
=====================  ========  =========  ==========  ==========================

The first synthesis of the complete RTL, an earlier version with the package
at 32 and ``TXD_DEPTH`` 8, gave 51,133 cells (48,654 at 16 and 57,023 at 64).
Depth 16 comes nearest to 23,000, but no depth in the accepted range reaches
it. The partition is more than twice its planned size, and the excess lies in
the registers of the data path (3,219 in ``tx_data``, 2,917 in ``rx_fifo``,
1,545 in ``rx_align`` and 1,230 in ``tx_queue``), not in the tables.

Floorplan
---------

The floorplan script sums the netlist's cell area with every plain flop
counted at the area of its scan twin (8,701.4 um2) and sizes the core for 50%
of it at about 5:1. Height is rounded to whole rows, width to 0.432 um, which
holds both the site and the M5 track.

==================  ================================================================
Item                Result
==================  ================================================================
Core                294.624 x 59.130 um, 219 rows, 49.9% of the scan netlist
Die                 296.784 x 61.290 um, core 1.08 um in from each edge
Taps                1,215 taps and 438 end caps, 25 um apart in a checkerboard
South edge          PCS receive pins on the west half, transmit pins on the east half,
                    each in lane order (16 data bits, then the lane's mask bits);
                    RX_RST_N and RX_CLK between lanes 7 and 8 of the receive pins
North edge          ``buf_*`` on the west half, ``xbar_tx_*`` on the east half,
                    CORE_CLK at the middle and ``core_rst_n`` beside it
West and east       scan inputs, ``scan_en``, ring reset, RING_CLK and ring inputs on
                    the west edge; scan and ring outputs on the east edge
Layers              pins on M5 (north and south) and M4 (west and east); signals
                    routed on M2 to M6
Power grid          M1 and M2 rails, M5 straps 0.12 um wide and M6 straps 0.288 um
                    wide at 5.4 um; the M6 straps are the supply pins for the top
==================  ================================================================

Scan
----

The scan script swaps each of the 12,939 DFFHQN flops for the SDFH flop of the
same drive and Vt. SE goes to ``scan_en``, so in functional mode the flop
loads D as before, and SI takes the flop's own QN until the chains are
stitched. The script stops if any flop is left without a scan twin.

Placement
---------

Each tie load first gets a tie cell of its own. Global placement is timing
driven at a target density of 0.6. Port buffers (610 input and 1,232 output
buffers) and repair (58 buffers, 55 cells resized, 42 tie cells merged back
into a neighbour) follow, then detailed placement.

========================  ======================================================
Figure                    Result
========================  ======================================================
Cells                     57,725 without taps, 9,302.9 um2, 53.4% of the core
Vt                        40,023 RVT, 10,698 LVT, 7,004 SLVT (12.1%)
CORE_CLK setup            worst -233.7 ps, total -71,960 ps
RX_CLK setup              worst +531.0 ps
RING_CLK setup            worst +4,597.8 ps
Hold                      worst +9.0 ps (ideal clocks)
Global route              24.5% of the tracks, no overflow on any layer; the
                          tightest gcell asks for 109% of what detailed routing
                          fills with ease
Static drop               0.52% on VDD and on VSS at 35.4 mW (activity 0.2,
                          trial clock tree), fed from the M6 straps
========================  ======================================================

The drop is an estimate. Before the tree each clock gate drives its whole
register bank alone, and a first estimate without a tree read 5.2% on VDD and
5.7% on VSS, all of it at the 22 clock gates. The report therefore builds a
trial tree in its own session, which is not written. The drop of 0.52% stays under the partition's
1% share, so the strap pitch stands.

Failing paths
-------------

The CORE_CLK goal of -44 ps or better is missed by 190 ps. The failing paths
are deep logic inside the units, not wire: the worst have 34 to 42 cells
between their registers. The groups below are from the report, by start and
end register, with the worst slack, the number of failing endpoints and the
cells on the worst path.

=============================================================  ========  =========  =====
Start, end                                                     Worst ps  Endpoints  Cells
=============================================================  ========  =========  =====
``u_tx_arb.u_low.spent`` to ``u_tx_arb.eligible``              -233.7    3          40
``u_tx_arb.eligible`` to ``u_tx_arb.eligible``                 -225.6    1          34
``u_tx_arb.u_high.base`` to ``u_tx_arb.eligible``              -218.4    3          37
``u_tx_arb.high_pending`` to ``u_tx_arb.eligible``             -215.4    1          40
``u_rx_fifo.fifo_lstart`` to ``u_rx_lanes.first1_blocks``      -192.7    7          42
``u_rx_fifo.fifo_lstart`` to ``u_rx_lanes.first1_credit``      -182.6    1          42
``u_rx_fifo.fifo_lstart`` to ``u_rx_lanes.first1_region``      -179.6    4          40
``u_ring_node.region_blocks`` to ``u_rx_align.extent``         -173.6    81         30
``u_rx_fifo.fifo_lstart`` to ``u_rx_lanes.whole_end_lane``     -169.5    4          39
``u_tx_arb.u_low.spent`` to ``u_tx_arb.fctbs``                 -168.3    29         38
``u_rx_fifo.fifo_lstart`` to ``u_rx_lanes.crc_invert32``       -163.2    11         40
``u_ring_node.region_blocks`` to ``u_rx_align.buf_wr_block``   -149.9    15         28
``u_tx_data.beat_count`` to ``u_tx_pack.residue_data``         -115.9    182        21
``u_tx_data.beat_count`` to ``u_tx_pack.stage_data``           -106.9    194        20
``u_fc_gen.half`` to ``u_tx_pack.stage_data``                  -84.0     57         16
=============================================================  ========  =========  =====

Two places carry most of the miss. The arbiter's grant, credit charge and
re-evaluation of the granted VL (``eligible``, ``fctbs``) close in one cycle,
as the specification requires (section Data flow), but through 34 to 40
cells. The lane decode in ``rx_lanes`` computes the first packet's blocks,
credit, region, VL and end lane and the CRC masks from the FIFO's lane masks
in one cycle, through 37 to 42 cells. The region arithmetic of ``rx_align``
on the ring node's region registers comes next, and the transmit packer
takes the beat count and the flow-control packets straight into its staging
registers. Synthesis reports the same places, so the fix lies in the RTL's
pipelining. The full list, 105 groups, is in the placement report.

Checks
------

The gate (``flow/ll_port/gate.tcl``) passes on this run. It takes back the two
endpoints that the timer lists as unconstrained although set_max_delay bounds
them, the first stages of the receive reset synchronizers. Each of its checks
was seen to fail once on a bad input:

=============================================  ================================================
Bad input                                      Gate output
=============================================  ================================================
a false path from ``pcs_rx_lane_mask*``        constraints FAIL, 2 warnings or errors
the output delays of the PCS transmit pins     unconstrained FAIL, 323 endpoints without a
left out                                       clocked check, 321 without any bound
a fakeram placed in the partition              macros FAIL, 1 macros, 1 illegal
one flop's VDD pin disconnected                supply_pins FAIL, 118756 supply pins, 1 not on
                                               a supply net of their kind
=============================================  ================================================

The bad inputs were made from this run's database and constraints. On the
disconnected pin the grid's own connection check still passed, because it
traces shapes and not pin connections, so the pin check stands beside it.

The floorplan and scan check (``flow/check_floorplan.tcl`` with
``flow/ll_port/targets.tcl``) passes every item here. It was seen to fail on
DEFs made from this run's database: with one receive pin moved to the north
edge and one flop swapped back (``pin_sides``, ``pin_order``, ``scan_flops``),
with chains of 2,600 and 100 flops stitched from ``scan_in[0]`` and
``scan_in[1]`` and M2-M7 as the target (``chains``, ``routing_setting``), and
with a fakeram added (``utilization``, ``macro_orientation``). It runs in
openroad as well as in laypnr.

Equivalence
-----------

``make equiv-port`` proves the placed netlist (``build/ll_port/3_place.v``)
equal to the RTL with ``scan_en`` held at 0 and ``scan_out`` taken off both
sides. It passed in 16 s::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ..., assuming inputs held at
    constants: scan_en=0; the run starts from a reset ...; golden_x: dont_care ...;
    unset_registers: chosen_after_reset ...; control_rule: off

Two earlier jobs ended without an answer:

=============================================  ============================================
Job                                            Result
=============================================  ============================================
no reset named, on the earlier RTL             exit 2 after about 15 minutes, no relation
                                               between the registers found
resets named, x of the RTL taken as written    exit 2 after 2,387 s; the checker asked for
                                               ``unset_registers: chosen_after_reset`` and
                                               ``golden_x: dont_care``
both keys added                                exit 0 after 15 s
=============================================  ============================================

The reference's findings name x in ``rx_align`` and a read past the end of
``slot_value`` in ``tx_data`` (ten entries), where the netlist may hold any
value, so ``golden_x: dont_care`` is taken only when the findings show such a
place. The same job on the netlist with one AND2 changed to an OR2 ended
NOT-EQUIVALENT (exit 1) after 201 s.

Early sign-off
--------------

``make early-port`` ends SIGNOFF FAIL. Lock, placement (taps), constrained and
sdc pass; exceptions fails on one item::

    FAIL  exceptions   2 of 3 items passed, 195 s
            fail paths: 1 of 9 exceptions match no path in any mode: set_false_path at constraints/ll_port.func.sdc:72

That is the false path to ``scan_out``. The RTL ties the scan outputs low until
the chains are stitched, so the exception matches nothing yet. It is needed
once the chains drive the outputs, so it stays, and the item is open until
stitching.

A first early run, on a stand-in netlist with the partition's ports, failed
more. The fixes are in the constraints and the sign-off configuration:

==========================================================  ============  ===========
Item                                                        Before        After
==========================================================  ============  ===========
sdc: port budgets, drivers and loads of every port          15 of 22      22 of 22
constrained: inputs without an input delay in shift mode    18 of 19      19 of 19
exceptions: reason of the shift mode's case analysis        1 of 3        2 of 3
==========================================================  ============  ===========

- The shift constraints now give every functional input an input delay on
  SCAN_CLK, because the top's registers keep launching them while the chains
  shift.
- The shift mode's ``set_case_analysis`` on ``scan_en`` got its reason.
- ``signoff/ll_port.toml`` gained the driver and load of every port, the
  400 ps budgets of the crossbar and freed-block inputs, the core reset and
  the top-bound outputs (the specification, section Port budgets), and the
  3 ns shift budget of every port.

What failed or went unchecked
-----------------------------

- CORE_CLK misses the -44 ps goal by 190 ps (worst -233.7 ps). The paths are
  listed above for the RTL owners.
- The partition is 49,274 cells at depth 16 against 23,000 planned, so the
  outline (296.784 x 61.290 um) is larger than the 224 x 45 um of the plan.
- The early sign-off item on the ``scan_out`` false path stays open until the
  chains are stitched.
- No clock tree, routing, hold repair or extraction was run. Hold is read with
  ideal clocks only.
- The static drop rests on a uniform activity of 0.2 and a trial clock tree,
  so it is an estimate. The sign-off command's own drop check needs the
  workload and was not run.
- The floorplan check's keep-out item has nothing to judge in the partition,
  which holds no macro, and its chain item finds no chain yet.

After the timing rework
-----------------------

The receive and transmit paths named above were restructured in the RTL
(commits 629bec6 onwards, see the log). At commit f7df57f the same
``make ci-port report-port`` places the partition at -24.3 ps worst CORE_CLK
slack (TNS -54.5 ps) at SS, inside the -44 ps goal. The same call then ran
the clock tree, routing and views (``cts-port route-port final-port
views-port``):

==============================  ===========  ==========
Figure                          Placement    Routed
==============================  ===========  ==========
CORE_CLK setup WNS at SS        -24.3 ps     +14.6 ps
Hold WNS at FF                  n/a          +5.0 ps
CORE_CLK insertion at SS        n/a          186.5 ps
Router violations               n/a          0
Hold buffers, share of area     n/a          1.21%
SLVT share of cells             n/a          6.9%
Cells, cell area                n/a          61,722, 10,004.4 um2
==============================  ===========  ==========

The routed figures come from the flow's own extraction and reports
(``build/ll_port/reports/final_SS.rpt`` and ``final_FF.rpt``), not from the
sign-off command, which was not run on this layout.
