Stadel-LL specification
=======================

Stadel-LL is the link layer of eight 4x HDR InfiniBand switch ports, built in
ASAP7 at a 1.125 GHz core clock. Each port takes 256-bit beats from its PCS,
checks the packets and stores them in a receive buffer that the switch's
crossbar reads, and sends the crossbar's packets to its PCS under credit flow
control. A 40-port switch carries five of these blocks.

The block is built as eight copies of one hardened port partition,
``ll_port`` (instances ``u_port0`` to ``u_port7``), under the top
``stadel_ll``, which holds the sixteen buffer SRAMs, the bank logic, the
crossbar registers and the start of the configuration ring. The pins,
formats, registers and rules that you need to use or verify the block are in
the interface chapter. This chapter gives the structure, the clocking, the
floorplan and the budgets, and derives the main sizes and margins.

Levels
------

============= =========== ========================================== =========================
Level         Module      Contents                                   Planned size
============= =========== ========================================== =========================
top           stadel_ll   8 ``rbuf``, ``ring_hub``, clock muxes,     16,000 cells, 16 SRAMs,
                           reset distribution, crossbar registers     8 partitions
partition     ll_port     receive path, transmit path, ring node     23,000 cells
============= =========== ========================================== =========================

The partition is hardened once and placed eight times, so it takes no
parameter override. Its sizes come from the package ``stadel_pkg``. The
sizing parameter is ``ARB_TABLE_DEPTH``, the entries in each VL arbitration
table, set within 16 to 64 after the first synthesis so that ``ll_port``
comes nearest 23,000 cells.

Data flow
---------

Receive path in ``ll_port``, in pipeline order:

========= =========================================================================
Unit      Function
========= =========================================================================
rx_input  Registers the PCS beat at the pins on RX_CLK.
rx_fifo   Eight-entry asynchronous FIFO with Gray pointers. The core side reads
          at 1.125 GHz, faster than the 781.25 MHz writer, so the PCS is never
          stalled.
rx_lanes  Decodes the lane masks, follows open packets across beats and splits
          each beat into up to three data packet segments and six link packets.
rx_crc    Checks VCRC-16 and ICRC-32 of each data packet. The per-beat data
          contribution is computed ahead of the loop, so the loop is one state
          advance and one XOR.
rx_link   Checks LPCRC, refreshes the credit limits and resynchronizes ABR.
rx_align  Shifts each data packet to lane 0, reserves its blocks, writes up to
          two words a cycle to the banks, and sends descriptor and status.
========= =========================================================================

Transmit path in ``ll_port``:

========= =========================================================================
Unit      Function
========= =========================================================================
tx_queue  Queues the crossbar's descriptors per output VL (VL0 to VL7 and VL15).
tx_arb    Grants by the high- and low-priority weighted tables, VL15 first,
          checks and charges credit, and re-evaluates the granted VL in the same
          cycle.
tx_data   Buffers the crossbar's beats, rewrites the VL, regenerates the VCRC and
          holds each packet's last lane until its receive status is known.
tx_pack   Packs data and link packets onto any lane and drives the PCS.
fc_gen    Builds the flow-control packets at the programmed interval.
ring_node Holds the port's registers and moves each ring access between RING_CLK
          and CORE_CLK by handshake.
========= =========================================================================

In the top, each port's ``rbuf`` holds two banks, each a ``sram_bank`` wrapper
around one ``fakeram7_256x256`` (256 words of 256 bits). The two banks give
the port 16 KB, 256 blocks of 64 bytes. A block's two words lie at the
block's address in the two banks. The partition writes each word to the bank
opposite the last word written, so the write stream alternates banks and the
two words written in one cycle never meet. ``rbuf`` reads each VL in order for
the crossbar, lets a read go ahead of a new or held write to the same bank (a new write
waits in a one-word holding register until its bank is free of reads, the
next write to that bank arrives or the head reads its word), and returns
each freed block to the partition as credit. ``ring_hub`` starts the ring at
the west edge.

Clocks and modes
----------------

=============== ============= ============ ==========================================
Clock           Period        Source       Reaches
=============== ============= ============ ==========================================
CORE_CLK        0.88888 ns    core PLL     all core logic, banks, crossbar and PCS transmit ports
RX_CLK0..7      1.28 ns       each PCS     the port's input register and FIFO write side
RING_CLK        10 ns         ring master  the ring path and the ring side of each node
SCAN_CLK        10 ns         tester       every tree in shift mode
=============== ============= ============ ==========================================

The clocks are asynchronous to each other. Two modes are signed off:
``func`` (``scan_mode`` 0, ``scan_en`` 0) and ``shift`` (``scan_mode`` 1,
``scan_en`` 1). The top holds the only test clock muxes, one at each clock
root, so each partition pin carries its functional clock or SCAN_CLK through
the same tree. Shift paths across the partition boundary then see the
functional balance (DR12).

Every crossing is a synchronizer (Gray pointers, the ring handshake and the
resets) or data that a synchronized signal qualifies (FIFO entries, ring
data). Each crossing path is bounded to one core period in the constraints.

Throughput
----------

A port receives one beat per RX_CLK cycle, 256 bits at 781.25 MHz or
200 Gb/s, and may send one beat per core cycle (288 Gb/s) as the PCS accepts.
The crossbar reads one word per core cycle.

Each stored packet starts at lane 0 of a block, so its last word is partly
empty. The banks give 2 x 1,125 M = 2,250 M word accesses a second for writes
and reads together. A stream of ``n``-byte packets at 200 Gb/s needs
``2 x ceil(n / 32) x 25e9 / n`` accesses a second. For 26- and 30-byte packets
that is 1,923 M and 1,667 M, within the banks. For 34-, 38-, 42- and 66-byte
packets it is 2,941 M, 2,632 M, 2,381 M and 2,273 M, above them, so these
streams can run at no more than about 153, 171, 189 and 198 Gb/s, held back by
credit with no beat lost (DR3). 46- and 70-byte streams need 2,174 M and
2,143 M and run at line rate. Mixed traffic averages well inside the banks.

Latency
-------

The budget from a packet's first beat at the PCS pins to its first word at the
crossbar pins is 11 core cycles plus two RX_CLK cycles, 12.34 ns, with the
crossbar's read waiting and no bank conflict. It is counted from the first
beat for every start lane (DR4). The budget holds with the packet's beats back
to back. Each idle beat (``pcs_rx_valid`` low) between the packet's first beat
and the beat that completes its first word adds one RX_CLK cycle to it.

========================================================= ======== ======
Stage                                                     Clock    Cycles
========================================================= ======== ======
input register, FIFO write                                RX_CLK   2
next beat, for a packet that starts after lane 0          RX_CLK   1
write pointer synchronizer, with up to one cycle of phase CORE_CLK 3
FIFO read and lane decode, in two stages                  CORE_CLK 2
align into the partition output register                  CORE_CLK 1
bank write, bank read                                     CORE_CLK 2
bank mux into the crossbar output register                CORE_CLK 1
total: 3 x 1.28 + 9 x 0.88888                                      11.84 ns
========================================================= ======== ======

The lane decode takes two stages, so that the protocol-error check and the
state it feeds back close in one cycle and the header decode in the next.
This leaves 0.50 ns of margin under the budget. The latency run measures
11.44 ns, because a packet's first beat seldom waits a full cycle of phase
at the synchronizer.

Floorplan
---------

The eight partitions stand in a row along the top's south edge in port order,
with each PCS's pins under its partition. Above each partition its port's two
banks stand upright, side by side, with their pin edges facing outward into
placement regions for the port's buffer control. A band along the north edge
holds each port's crossbar registers under that port's crossbar pins. The ring
hub, the reset synchronizers and the test control lie in a band on the west
edge, with the ring pins.

The plan laid the banks flat, turned a quarter turn, because that is the only
orientation that meets both 52% utilization and 1:5 partitions. It made one
routed flat bank the gate for that choice (DR13). The gate failed: after the
turn the SRAM's M4 pins lie along an edge that M4 runs parallel to, and the
via from M5 that reaches each pin pushes M4 metal into the macro's
obstruction, which gave 1,111 router violations in the probe (see the run
record of the rotated-bank probe). The banks therefore stand upright, and the
top's utilization falls to about 39%, a listed miss of the 52% target.

Sizes, from the planned cell counts (about 0.22 um2 a cell after scan, so
5,000 um2 for a partition):

=============================== ================= ================================================
Item                            Size              Derivation
=============================== ================= ================================================
partition                       224 x 45 um       5,000 um2 of cells at 50% utilization, 5:1
upright bank                    33.25 x 84 um     ``fakeram7_256x256`` as drawn
port column                     234 um            224 um partition and a 10 um channel
bank pair                       78.5 um           two banks and a 12 um channel between them
bank control regions            155.5 um          the rest of the port column, on both sides of
                                                   the pair, facing the bank pins
die                             1,890 x 176 um    8 columns and a west band, and from south to
                                                   north 5 + 45 + 6 + 84 + 6 + 30 um
top utilization                 about 39%         cells, SRAMs (44,688 um2) and partitions
                                                   (80,640 um2) over the core
=============================== ================= ================================================

The table is the plan. The first layouts gave a larger partition, 310.2 x
63.5 um for 53,268 cells (each ASAP7 scan flop has only an inverted output,
so every register costs a flop and an inverter), and the top's die grows
with it to about 2,500 um wide. The partition's run records give the figures.

Channels between partitions and between a port's two banks are 12 um or
less. The regions beside each bank pair are placement regions for that port's
buffer control, not channels (DR14). The partition routes to M6. The top
routes to M7 and crosses the partitions and banks on M5 to M7.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers, so each
crossbar and PCS port has a register near its pin. The top's budgets are the
requirements': 510 ps into the PCS receive pins, 355 ps both ways at the PCS
transmit pins, 445 ps both ways at the crossbar and 4.5 ns at the ring.

The partition's budgets follow from the top's floorplan:

=================== ===== ===========================================================
Partition ports     ps    Derivation
=================== ===== ===========================================================
``pcs_rx_*`` in     540   the top's 510 ps and 30 ps of port buffer and wire under the partition
``pcs_tx_*`` out    405   the top's 355 ps and 50 ps of buffer and wire to the south edge
``pcs_tx_ready`` in 560   under the top's 355 ps, timed from the top's registers with
                          no common-path credit, the ready arrives up to 429 ps after
                          the registers' mean arrival at SS and 98 ps before it at FF
                          (run stadel_ll_signoff_6a45907). The budget leaves the top
                          room for 68 ps of hold padding at FF, which costs about 1.8
                          times as much at SS, so the hold window opens 30 ps before
                          the mean arrival.
``xbar_tx_*`` in,   400   top register, about 100 um of wire from the north band and
``buf_free_*`` in         repeaters, with 460 ps left inside the partition
top-bound outputs   400   the same wire back to the north band's registers
``buf_wr_*`` out    500   the bank write path: wire to the bank inputs, the bank's
                           address mux and its 50 ps setup, under the 10% SRAM derate
``ring_*`` both     4500  the ring budget, unchanged
=================== ===== ===========================================================

Clock tree and skew schedule
----------------------------

CORE_CLK enters at the middle of the north edge through the top's test clock
mux. A trunk of SLVT inverters along the north band on an M6 and M7 rule
feeds each port column at the same delay, and each column feeds the top's
registers and the partition's CORE_CLK pin. The plan's double-width rule is
not kept: the rule is the minimum width (0.032 um) at twice the minimum
spacing. The width table of M6 and M7 allows no width between 0.032 um and
0.16 um, and the sign-off extraction reads every wire at the rules' one
width per layer, so a trunk drawn at 0.16 um was signed off at five times
the resistance that the flow's own extraction gave it. Its column taps then
came 45 to 68 ps later than the flow had built them for, and unevenly,
because the branches differ in length (the layout of run
stadel_ll_routed_margins, extracted as sign-off extracts). At the minimum
width the drawn trunk, the tree builder's estimates and sign-off agree. The
trunk is a balanced binary tree of eight inverter stages (one at the centre,
then four, two and one to each half, quarter and column), so the clock keeps
its polarity and every column sees the same cells and wire. The trunk's
nets are routed alone on M6 and M7 right after the tree is built, before
hold repair and before any other net, because the router otherwise lays
some of them on M4 at the minimum width and the columns fall out of
balance. Each trunk cell stands at least 1 um clear of the M7 straps,
because a gcell under a strap pair leaves a wide-rule wire too few tracks
and the router then drops the rule. The column trees use buffers from
BUFx6f up, since a BUFx4 on a long column wire gave a slew of 154 ps. With
the upright
banks the die is wider than planned, and the end columns lie about 1,110 um
from the root. Insertion figures include the 5% late derate. The
budget at SS is about 300 ps to each partition pin, the mux included, and
200 ps inside the partition, which gives (300 + 200) x 1.05 = 525 ps. The
top's registers are balanced to that, and about 70 ps of the 595 ps cap
remains.

Skew among unscheduled flops is held to 100 ps across the hierarchy and 80 ps
within each RX_CLK tree.

Scheduled sinks are planned from placed timing. The bank clock pins are
scheduled early, so that the bank inputs gain hold margin and the read path
gains time. The CRC state and the VL credit registers each feed themselves,
so a late offset gains them nothing, and those loops are closed in logic
(DR11). The skew schedule, with each group's planned offset and reason, is
kept with the clock tree scripts as a CSV file whose fields hold no comma,
since the top's clock stages split each row on every comma (the schedule
file check in ``make ci``), and every offset counts from the mean
arrival of the level's unscheduled registers. The tree stage sets the
offsets on placement estimates, by whole tree levels and delay buffers, so
the routed top's clocks are repaired once more on sign-off's parasitics: an
early bank clock gets delay buffers in front of its gate, a late one has its
gate fed through a buffer from the net above its tree buffer, an early leaf
of the capture group gets a delay buffer where its sinks' hold allows, a
partition clock pin more than 10 ps after the earliest moves up its column's
tree, and a clock gate left on a column's tap net is fed through a buffer of
its own, since its branch made the whole column late (run
stadel_ll_clock_eco).

The registers that capture the crossbar transmit inputs (``port_t*``, 2,256
registers) and the crossbar read requests (``u_rbuf<p>.request_*``, 56
registers) are scheduled 50 ps early too. This departs from the plan, in
which port registers are never scheduled because port budgets count from
the mean arrival (DR20). Sign-off times each budget from the one register
nearest the mean, with the late derate on that register's clock and the
early derate on the capturing register's, and gives no reconvergence credit
between the two. Two registers at the mean are therefore about 95 ps apart
at SS (639.0 ps late against 543.9 ps early), and the hold padding that the
same charge calls for at FF is about 2.65 times as long at SS. On the
unscheduled tree these inputs missed setup at SS by 21.0 ps with their hold
at FF met by 0.1 ps (run stadel_ll_slack_8155ff5). An early capture register
needs less padding, which shortens the padded path at SS by more than the
setup that the offset costs. The group hangs on a net of its own in each
column, driven by a copy of the column's tap inverter and built as a tree
of its own, and delay buffers at that net's root set the offset. The
partitions' inputs behind these registers had 95 ps of hold at FF before
the change, so the offset should leave them about 50 ps. The sign-off
configuration lists the group as clocked apart from the mean. The group
moves the mean that every budget counts from by about -8.5 ps, which the
other port with a narrow window pays for (``pcs<p>_tx_ready``). The read
request registers are in the group because at the mean their windows are
5 to 25 ps too narrow for the hold padding at FF (run stadel_ll_outputs).

Clock gates sit per VL (the transmit descriptor queues) and per bank, behind
the ``clock_gate`` wrapper, with their test enable on ``scan_en``.

Scan, power and resets
----------------------

Every flip-flop is a scan flop (SDFH, synchronous reset). Chains never cross a
clock domain, are stitched by location, and run from the top's west side
through ``u_port0`` to ``u_port7`` in port order, with a lockup latch where a
chain passes from one clock tree to another. A chain holds at most 2,500
flops. Each partition holds 11,008 CORE_CLK flops, 2,895 RX_CLK flops and 107
RING_CLK flops, and the top 12,962 flops, all but 120 on CORE_CLK. The 100,900
core flops therefore fill 47 core chains to about 2,150 flops each, each
port's receive flops fill two chains of about 1,450, and one ring chain
holds the rest, so the top has 64 chains (``SCAN_CHAINS``) and each
partition 50 (``PORT_SCAN_CHAINS``).

The static IR limit of 3% per rail is shared: 1% inside the partition and 2%
in the top, because the drops add, with each SRAM taken at 3.5 mW. Hold
buffers are at most 8% of cell area in the partition and 10% in the top. SLVT
cells are at most 25% of cells at each level.

Every reset is synchronous at the registers that it clears. The top synchronizes ``CORE_RST_N``
and ``RING_RST_N`` once and distributes them through equal register stages,
so that every level leaves reset in the same cycle (DR18). The interface
chapter gives what each reset clears and its minimum length.
