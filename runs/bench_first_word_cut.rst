Packet cut inside its first word (lane mask mutant of the lane decode)
======================================================================

The mutant changes line 507 of ``rtl/port/rx_lanes.sv``::

    old: assign first_word_lanes = ~(16'hFFFF << open_phase);
    new: assign first_word_lanes = ~(16'hFFFF >> open_phase);

``first_word_lanes`` marks the lanes of a beat that still belong to the
first word of a packet that started at lane ``open_phase`` of the beat
before. A cut mark in those lanes (a data or link start, or ``gend`` with
``bend``) drops the packet, as the Receive processing section of the
Stadel-LL interface asks: "A packet that a protocol error or an RX reset
cuts before its first word is complete is dropped and has no count of its
own." The mutant looks for the mark in the top ``open_phase`` lanes of the
beat instead. At the top's pins a packet cut below its start lane (and
outside the beat's top lanes) then gets a descriptor and a bad status on
``xbar<p>_rx*``, and a packet cut in the top lanes after its first word is
complete gets neither. The mutant passed every bench run and CI.

Cause
-----

The bench's model predicted a bad store for every packet that a protocol
error cuts, whatever its length, so it did not hold the rule above, and no
directed case cut a packet inside its first word: the receive errors cut
after 44 and 100 bytes, the protocol errors after 32 bytes (from lane 0)
and 60 bytes (from lane 2).

Change
------

The RTL is unchanged. The bench (commit 36e62b7) drops a packet that a
protocol error cuts after fewer than 32 bytes and charges it the error's
one ``CNT_LENGTH_ERR``, since the lane that cuts it counts nothing. The
protocol errors of every port, in the errors run, gain six cuts by a lane
with ``gend`` and ``bend``, each followed by a good packet at lane 0 of a
later beat:

========== ============ ============================== ==========================
Start lane Bytes kept   Cutting lane                   Expected
========== ============ ============================== ==========================
10         16           lane 2 of the next beat        dropped
2          58           lane 15 of the next beat       stored bad
6          30           lane 5 of the next beat        dropped
6          32           lane 6 of the next beat        stored bad
0          24           lane 12 of the start beat      dropped
1          28           lane 15 of the start beat      dropped
========== ============ ============================== ==========================

The lanes in the third column follow from the driver's rules (each item
goes out at its start lane, and the fault at the lane after the cut
packet's last); no probe printed them. The first two rows are the ones that
the mutant changes: lane 2 lies below start lane 10 but outside the top ten
lanes, and lane 15 lies above start lane 2 but inside the top two lanes.

Results
-------

Commit 36e62b7, bench built with ``make sim`` (the real RTL) and, for the
mutant, from a copy of the sources outside the repository with only line
507 changed, run as::

    build/tb/obj/Vstadel_tb +test=errors +period_ns=0.88888 [+seed=N]

========== ================= =====================================
Seed       Real RTL          Mutant
========== ================= =====================================
default    BENCH PASS        BENCH FAIL, 60 errors on all 8 ports
1          BENCH PASS        BENCH FAIL, 60 errors on all 8 ports
2          BENCH PASS        BENCH FAIL, 60 errors on all 8 ports
3          BENCH PASS        BENCH FAIL, 60 errors on all 8 ports
========== ================= =====================================

The first errors of port 0 on the mutant (default seed)::

    [2403.372 ns] BENCH ERROR: port 0 descriptor VL1 DLID 0x03d8 PktLen 20 matches no packet sent
    [2408.700 ns] BENCH ERROR: port 0 VL2 packet DLID 0x03e8 (82 bytes, first beat at 2398.190 ns) was never stored

The first is the cut from lane 10, stored by the mutant, the second the cut
from lane 2, dropped by it; the rest follow from the packets that these
two shift. ``make sim`` passes all ten runs on the real RTL (57.4 s, with
layout runs on the machine). The errors run ends at 16,310 ns before and
after the change, so the bench's simulated time is unchanged.

What stays open
---------------

- The new cuts are all made by a lane with ``gend`` and ``bend``, in
  packets with a local route header that their own port reads; a data or
  link start as the cutting lane inside the first word is not tried.
- A packet that an RX reset cuts inside its first word is not held to the
  drop: the bench gives every packet near a reset an uncertain fate. The
  reset's cut mark enters the same term whole (``checked_cut``), so the lane
  mask does not decide it.
- The sign-off command's mutant check draws its own mutants; this one was
  run by hand, as above.
