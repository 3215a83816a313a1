Status of a packet cut by an RX reset (mutant 104)
==================================================

Mutant 104 inverts the next value of ``read_run_last`` in the receive FIFO
of ``u_port6`` (``read_run_last <= ~read_run``). The FIFO marks the cycle in
which an RX reset reaches its read side with ``fifo_cut``, and the lane
decode closes the open packet with bad status on that mark. With the
inversion the mark comes one core cycle later and stays up for the rest of
the reset. The repeated marks find no open packet, so the only change seen
at the top's pins is that the cut packet's status on ``xbar6_rxs_*`` leaves
one core cycle later. The mutant survived CI's mutant runs, because no
check timed that status.

Cause
-----

The interface chapter said that a packet being stored when ``RX_RST_N<p>``
falls is closed with bad status, so that no reader waits on it, but gave no
time for it. The bench could only check that the status came at all. A
probe added to a working copy of the bench at commit 6a45907 (not
committed) printed every port's statuses and ``fifo_cut`` at each CORE_CLK
edge, and each change of ``RX_RST_N``. On the real RTL the cut packet's
status left 10.20 to 10.96 core cycles after the fall of an RX reset alone in
the resets run with the default seed and seeds 1 to 8. That is ten register
stages and up to one cycle of phase before the first synchronizer stage.
Port 6 in the third stepped release, default seed, real RTL::

    PROBE 2697.000 P6 rst rx 0 core 1
    PROBE 2699.964 P6 cut
    PROBE 2706.180 P6 status vl 3 bad 1

The same fall with the mutant, built into the same working copy, which
leaves ``fifo_cut`` up until the release::

    PROBE 2697.000 P6 rst rx 0 core 1
    PROBE 2700.852 P6 cut
    PROBE 2701.740 P6 cut
    ...
    PROBE 2707.068 P6 status vl 3 bad 1
    PROBE 2707.068 P6 cut

The status leaves 10.07 ns (11.33 core cycles) after the fall against
9.18 ns (10.33 cycles). Over the default seed the mutant's four cut statuses
on port 6 left 11.33 to 11.94 cycles after the fall.

Fix
---

The RTL is unchanged. The Receive descriptors and status section of the
interface chapter now states the bound with its reason and its stages. While
``RX_RST_N<p>`` is low, every status of port ``p`` leaves within 11 core
cycles (9.78 ns) of the fall, or in the cycle after the status ahead of it
when statuses queue, and the cut packet's bad status is the last of them.

The testbench (commit aab4e94) opens a window at every fall of an RX reset
while ``CORE_RST_N`` is high and closes it at the release or at a core
reset. Each status of that port inside the window must be sampled within
11 core cycles of the fall (0.01 ns of tolerance), unless it follows the
port's previous status by one cycle. After the stepped releases the resets
run prints how many statuses it held and the latest, and fails if a port
sent none. The stepped releases cut a stored packet on most ports in most of
their four rounds, because all ports fall together in mid-traffic. The probe
counted three to five cut statuses on every port for each of seeds 1 to 8,
and four on port 6 with every seed, the default included. The check draws no
random numbers, so the traffic is the same at commit 85e2b17.
The single resets of the even ports send one-beat packets and cut nothing,
and those of the odd ports cut one 62-byte packet each.

The switch ``+break=rx_reset_status`` (commit 85e2b17) moves the fall of the
first odd port's RX reset one core cycle earlier in the bench's record. With
the default seed the resets run then fails once::

    [1990.452 ns] BENCH ERROR: port 7 sent a status 10.56 ns (11.88 core cycles)
      after RX_RST_N7 fell, later than 11 core cycles and not behind another status
    BENCH FAIL

Results
-------

All figures come from commit 85e2b17, built with ``make sim
TB_THREADS=2``, and run as::

    build/tb/obj/Vstadel_tb +test=resets +period_ns=0.88888 +seed=N

The mutant was built from a copy of the RTL outside the repository, in
which only ``u_port6`` instantiates a renamed copy of ``ll_port`` whose
``rx_fifo`` carries the inversion, with the bench of the same commit.

========== ========================= ========================== ================
Seed       Real RTL, latest status   Statuses held (real RTL)   Mutant 104
========== ========================= ========================== ================
default    10.94 cycles, pass        88                         fail, 4 errors
1          10.92 cycles, pass        95                         fail, 4 errors
2          10.80 cycles, pass        81                         fail, 3 errors
3          10.96 cycles, pass        84                         fail, 4 errors
4          10.91 cycles, pass        93                         fail, 3 errors
5          10.80 cycles, pass        88                         fail, 4 errors
6          10.85 cycles, pass        90                         fail, 4 errors
7          10.70 cycles, pass        84                         fail, 4 errors
8          10.91 cycles, pass        86                         fail, 4 errors
========== ========================= ========================== ================

Every error on the mutant is this check on port 6, for example (default
seed)::

    [2260.404 ns] BENCH ERROR: port 6 sent a status 10.40 ns (11.70 core cycles)
      after RX_RST_N6 fell, later than 11 core cycles and not behind another status
    [4086.000 ns] resets: 91 statuses while RX_RST_N was low, the latest 10.61 ns
      (11.94 core cycles) after the fall, against 11 core cycles
    BENCH FAIL

The mutant's late statuses lay 11.02 to 11.96 cycles after the fall over the
nine seeds. The other nine runs pass on the mutant with the default seed.

``make sim`` passed all ten runs before and after the change. The machine
was shared with the sign-off run of the top throughout. The bench of commit
6a45907 was first timed twice before the change was made, and then both
benches were timed in alternation, four times each, while the load rose:

================== ========================== ================== ==========
Bench              ``make sim``, all runs     Load average       Mean
================== ========================== ================== ==========
6a45907, first     34.8 s, 35.2 s             5 to 8             35.0 s
6a45907            51.3, 46.0, 50.1, 50.4 s   7 to 11            49.5 s
85e2b17            50.2, 46.7, 48.2, 54.5 s   7 to 11            49.9 s
================== ========================== ================== ==========

Under the same load the two benches differ by less than the spread between
passes, since the change adds one comparison per status. The alternated
passes exceed the 40 s that the bench time entry of the pending list allows
because of the load. The bench after the change was not timed on a quiet
machine.

What stays open
---------------

No mutant run of CI or of the sign-off command was made at commit 85e2b17.
CI's mutant run at commit 2e7130c, which holds this change, no longer lists
mutant 104 among the survivors: 26 of 30 over all modules and 18 of 20 in
control logic. The mutant was tried with the inversion in the register's running
branch only, as the pending list describes it, and not with its reset value
inverted as well.

The catch rests on the stepped releases leaving a stored packet open on
port 6 at a fall, which random traffic gave in three or four of the four
rounds with every seed run. A fall less than 0.01 ns before a CORE_CLK edge
would let the mutant's status pass within the tolerance. No run showed a
status queued behind another at the bound, so that part of the rule has not
been exercised. The falls that come with a core reset are not held to the
bound, because the core reset clears the status path. The runs were made
with Verilator only, not with the four-state simulator or on a netlist.
