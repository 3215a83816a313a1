Top placement trial
===================

This run took the top, ``stadel_ll``, from synthesis through floorplan, pins,
power grid and placement, with the sixteen banks standing upright. The rotated
bank failed its gate (see the rotated bank probe record), so the fallback of
the specification (section Floorplan, and design review finding DR13) applies.
The partition flow had not yet written an abstract, so the top was placed on a
stand-in abstract of ``ll_port``. Every figure below rests on that stand-in and
on the typical-only SRAM model, so all of them are estimates.

Setup
-----

You can rebuild the run with ``make place-top picture-top``. The stages write
a database and a DEF each to ``build/stadel_ll/``.

========================  =================================================  =========
Target                    What it does                                       Time
========================  =================================================  =========
``synth-top``             synthesis, ``ll_port`` kept as a black box whose    14 s
                          port list is cut from the partition RTL
``floorplan-top``         stand-in abstract, die, rows, tracks,               6 s
                          partitions, banks, keep-outs and taps
``pins-top``              every port placed by query                          6 s
``grid-top``              power grid and its connection check                 3 s
``place-top``             port buffers, global placement, repair,             12 s
                          detailed placement, timing at SS
``picture-top``           ``doc/images/stadel_ll_placed.png``                 8 s
``early-top``             the sign-off command's early groups, on the         243 s
                          netlist and on the placed DEF
``check-floorplan-top``   the floorplan and scan check against the            see below
                          targets in ``flow/stadel_ll/targets.tcl``
========================  =================================================  =========

All settings of the stages are in ``flow/stadel_ll/config.tcl``.

The stand-in abstract (``build/stadel_ll/ll_port_standin.lef``) is written by
``flow/stadel_ll/standin_abstract.tcl``. It is 224 x 45 um, with the 645 PCS
pins on the south edge, the 1,191 buffer and crossbar pins on the north edge
(CORE_CLK in the middle), ring and scan inputs on the west edge and outputs on
the east edge, all signal pins on M5 (north and south) and M6 (west and east)
tracks, VDD and VSS as M6 stripes, and M1 to M6 closed. Once
``build/ll_port/views/ll_port.lef`` exists, the flow reads it instead.

Floorplan
---------

========================  ================================================================
Item                      Result
========================  ================================================================
Die                       1,890.378 x 177.930 um, core 1.08 um in from each edge, 651 rows
Width                     1.08 + 16.2 (west band) + 8 x 234 (partition and channel) + 1.08
Height                    5.13 (port buffers) + 45 (partition) + 5.94 + 84 (bank) + 5.4
                          + 30.24 (crossbar band), rounded up to whole rows
Partitions                ``u_port0`` to ``u_port7`` at x = 17.280 + 234p um (within
                          0.048 um), y = 6.208 um, R0, pins on the top's tracks
Banks                     y = 57.120 um; bank 0 R0 (pins west), bank 1 MY (pins east)
Channels                  9.952 to 10.048 um between partitions, 4.280 to 4.334 um
                          between a port's banks (closed to cells)
Control regions           163.1 to 163.3 um between neighbouring bank pairs, 92.8 um
                          west of port 0 and 86.6 um east of port 7
Keep-outs                 a 2.16 um halo on every macro, with no row inside it
Taps                      13,309 taps and 1,302 end caps, 25 um apart
Pins                      5,160 PCS pins on M5 under their partition pins; 5,336
                          crossbar pins on M5 above their partitions in interface
                          order; CORE_CLK at x = 945.180 um on the north edge;
                          120 ring, reset, clock and scan pins on M4 on the west edge
========================  ================================================================

The floorplan script checks that every bank pin lies on the bank's outer edge.
The check was seen to fail once with bank 1 left at R0::

    Error: floorplan.tcl, 188 u_rbuf0.g_bank\[1\].u_bank.u_ram/rd_out[0] does not lie on the bank's outer edge

The pin script fails when a port has no place. It was seen to fail once with
the ``scan_out`` pins left out::

    Error: pins.tcl, 152 48 ports have no place, such as scan_out[0]

It stopped the flow once more when the top's RTL gained ``xbar<p>_rxd_bank``
and ``xbar<p>_rd_bank``, until the pin script gave them their place in the
interface order.

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um) and M6 straps (0.288 um)
run at 5.4 um, and M7 straps (0.544 um) at 10.8 um are the top's supply pins.
The banks' M4 stripes are reached by the M5 straps that cross them (21,024 V4
vias), and the partitions' M6 stripes by the M7 straps (V6 arrays of 4 x 7
cuts at 0.078 um). The connection check passes on both nets::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

A static drop estimate was made outside the flow on the last placement, fed
at the M7 straps, with each bank at 3.5 mW, each partition at 30 mW (60 mW gave
the same worst drop on an earlier placement), an activity of 0.2 and the clock
root muxes at 0.1 mW: 1.73% on VDD and 1.82% on VSS, inside the top's 2%
share. M8 and M9 are therefore not used. That figure cannot be rebuilt with
make.

Placement
---------

The top's RTL changed during the trial. The table gives an earlier placement
and the last one, each with the RTL of its time.

==============================  ====================  ====================
Figure                          Earlier placement     Last placement
==============================  ====================  ====================
Synthesized cells               53,291                39,470
Registers                       10,655                12,951
Placed cells                    69,056, 8,255 um2     54,372, 7,168 um2
Port buffers, input and output  2,316 and 5,641       2,324 and 5,649
Taps                            665 um2               665 um2
Banks                           44,688 um2            44,688 um2
Partitions                      80,640 um2            80,640 um2
Utilization over the core       40.45%                40.12%
Crossbar registers in band      2,239 of 2,245        2,234 of 2,244
Setup WNS at SS                 -448 ps               -110 ps
Setup TNS at SS                 -9,489 ps (148 ends)  -274 ps (11 ends)
Hold WNS at SS                  +6 ps                 +6 ps
Slew faults                     2,123                 408
==============================  ====================  ====================

Timing is by ``estimate_parasitics -placement`` with ideal clocks and the
functional constraints. Only repair of slew, capacitance and fanout was run.
In the earlier placement all 148 failing ends lay in ``rbuf``'s read control
(``read_swap``, ``read_at_last``, ``read_position``), with the worst path
inside one port::

    Startpoint: u_rbuf7.read_position[8][8]$_DFFE_PP_
    Endpoint: u_rbuf7.read_swap[1]$_DFFE_PP_
            -448.17   slack (VIOLATED)

With the last ``rbuf`` the 11 failing ends are bank address pins, reached
through six gates of the read address mux::

    Startpoint: u_rbuf2.held_count[0]$_DFF_P_
    Endpoint: u_rbuf2.g_bank[1].u_bank.u_ram
       6.83  922.37 v u_rbuf2.g_bank[1].u_bank.u_ram/addr_in[1] (fakeram7_256x256)
            -110.49   slack (VIOLATED)

An intermediate RTL of the same trial left two ends failing by 28 and 18 ps
in ``u_rbuf5``'s read control.

The paths timed are the top's own register to register paths, the crossbar
ports and the bank reads. Every path into or out of a partition is untimed,
because the partition has no Liberty view yet. That leaves 9,715 ends
unconstrained, among them 4,112 bank inputs driven by ``buf_wr_*`` and every
PCS transmit output. Of the 408 slew faults, 385 lie on nets driven by a
partition pin, which repair cannot buffer without a driver model. The other
23 lie on the ``scan_out`` and ``ring_out`` wires that return from
``u_port7`` to the west edge and on a few of ``rbuf``'s own nets.

A global route outside the flow, on the last placement, ended with no
overflow and 7.12% of the tracks used. Its tightest places are the pin edges
of the banks (122% of what detailed routing fills easily, at the east pin edge
of port 3's bank 1), with 1% of the die above 100%.

Early sign-off
--------------

``make early-top`` runs ``signoff run signoff/stadel_ll.toml --early`` on the
netlist and on the placed DEF, each into its own folder. The first run showed
that the configuration gave no driver or load for the ports, and no budget for
the scan ports in shift mode. Those entries were added to
``signoff/stadel_ll.toml`` with their reasons.

=========================  ===============  ==============
Group                      Before           After
=========================  ===============  ==============
sdc                        24 of 30 items   30 of 30 items
constrained                10 of 12 items   10 of 12 items
exceptions                 1 of 2 items     1 of 2 items
placement (DEF only)       not run          2 of 2 items
=========================  ===============  ==============

Both runs end ``SIGNOFF FAIL``. The items left are in the constraints::

    fail reasons: 2 of 13 exceptions have no reason ...: set_case_analysis at constraints/stadel_ll.shift.sdc:22, set_case_analysis at constraints/stadel_ll.shift.sdc:23
    fail input_delay/func: 49 inputs have no set_input_delay: SCAN_CLK, scan_in[0], scan_in[10], scan_in[11], scan_in[12] and 44 more
    fail input_delay/shift: 4907 inputs have no set_input_delay: CORE_CLK, RING_CLK, RX_CLK0, RX_CLK1, RX_CLK2 and 4902 more

The shift constraints need a reason above their case analysis, and input
delays on every functional input in shift mode. The functional constraints
need input delays on ``SCAN_CLK`` and ``scan_in``. The early run also notes
that ``ll_port`` has no Liberty view yet, so paths through the partitions were
not judged.

Floorplan check
---------------

``make check-floorplan-top`` holds the placed DEF to
``flow/stadel_ll/targets.tcl`` with the project's floorplan and scan check.
On the earlier placement its checks gave::

    check: utilization FAIL, 40.2% of the core (8255.4 um2 of cells, 125328.0 um2 of macros), target 52.0% (51.0 to 58.0)
    check: pin_sides PASS, 10601 ports, 0 on another edge
    check: pin_order PASS, 32 buses in bit order: ...
    check: macro_orientation PASS, 24 macros, 0 in an orientation that the targets do not allow
    check: keepouts PASS, 24 macros need a keep-out, 0 lack it
    check: scan_flops FAIL, 10655 flops, 10655 not SDFH*

The settings, routing layer and pin place checks passed too. The chain trace
that follows did not end. It walks every net behind the partitions' scan
inputs, so on the top it searches the whole netlist, and it was stopped after
35 minutes. The check holds no channel width yet, so the channel figures in
the targets file are checked by no script.

What failed or went unchecked
-----------------------------

- The top's utilization target of 52% is missed at 40.12%, because the banks
  stand upright (84 um tall instead of 33.25 um).
- The top was placed on a stand-in abstract. The real partition outline, pin
  order and supply pins may change the floorplan, the pins and the grid.
- Setup fails by 110 ps at the bank address pins with no timing repair. No
  clock tree was built, and hold at FF was not timed.
- Nothing that crosses a partition pin was timed, and 385 slew faults wait
  for the partition's Liberty view.
- The RX_CLK and RX_RST_N pins of each port lie on the south edge under
  its partition, with the rest of that PCS's pins, and not on the west edge
  with the other clock and reset pins.
- ``scan_out`` and ``ring_out`` return about 1.8 mm from ``u_port7`` to the
  west edge and will need repeaters.
- The early sign-off fails on the constraints items above. The drop estimate
  and the global route ran outside the flow, and routing, antennas, DRC, LVS
  and power were not run.
- The floorplan check fails on utilization and on scan flops (the top's
  flops are not yet swapped for scan flops), and its chain trace does not end
  on the top.
- The partition flow's placed outline was 296.8 x 61.3 um at the end of this
  run, not 224 x 45 um. When its abstract arrives, the floorplan grows with it
  to about 2,470 x 194 um.
- The picture ``doc/images/stadel_ll_placed.png`` was drawn by this run from
  ``build/stadel_ll/4_place.def`` of the last placement.

Placement on the routed partition's abstract
--------------------------------------------

Once the partition flow wrote its abstract and timing views (run record of
the partition's routing dry run), ``make place-top`` was run again at commit
f7df57f with ``build/ll_port/views/ll_port.lef`` and ``ll_port_slow.lib`` in
place of the stand-in. The partition is 310.2 x 63.5 um, so the die grows to
hold it, and the paths into and out of the partitions are timed for the
first time.

================================  =====================  =====================
Figure                            Stand-in abstract      Routed abstract
================================  =====================  =====================
Utilization of the core           40.1%                  42.6%
Setup WNS at SS, ideal clocks     -110 ps                -1,740 ps
Hold WNS at SS, ideal clocks      +6 ps                  -19.8 ps
Placed cells of the top's own     (not recorded)         87,118 with buffers
================================  =====================  =====================

The failing paths, from ``build/stadel_ll/reports/setup.rpt``, fall in four
groups:

* The core reset's last distribution stage, one register in the west band,
  drives the nine per-level registers across the whole die, up to -1,528 ps.
  A die of about 2,470 um needs another register stage, equal for every
  level, placed between the root and the port columns.
* SCAN_CLK reaches the top's reset registers in the functional session,
  so the path from them to each partition's ``core_rst_n``, captured on that
  partition's RX_CLK, is timed as a synchronous path and misses by 182 to
  310 ps. The functional mode should keep SCAN_CLK off every tree; why the
  root mux's case analysis does not stop it here was not found in this run.
* ``u_rbuf1``'s read position to its bank's address pins misses by 640 to
  670 ps. Only ports 0 and 1 show it, which points at where their read
  control was placed rather than at its logic depth.
* A few ``ring_hub`` registers on the ring's core side.

None of these was fixed in this run. The top therefore stays open against
the -44 ps goal.
