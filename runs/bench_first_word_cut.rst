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
1          32           lane 1 of the next beat        stored bad
2          30           lane 1 of the next beat        dropped
========== ============ ============================== ==========================

The lanes in the third column follow from the driver's rules (each item
goes out at its start lane, and the fault at the lane after the cut
packet's last); no probe printed them. The first two rows are the ones that
the mutant changes: lane 2 lies below start lane 10 but outside the top ten
lanes, and lane 15 lies above start lane 2 but inside the top two lanes.

The last two rows were added (commit f15125a) for a second mutant of
the same line, which the sign-off command's mutant check of the partition
had drawn and listed as survivor 0 in every whole run of the partition, the
latest ``ll_port_signoff_36e62b7``::

    survivor 0 (all): rtl/port/rx_lanes.sv:507: bit 1 of '16'hFFFF << open_phase'
      inverted in '~(16'hFFFF << open_phase)', in the logic of u_rx_lanes.first_word_lanes

It flips lane 1 in the mask: with start lane 1 a cut at lane 1 then drops a
packet whose first word is complete, and with start lane 2 or more a cut at
lane 1 no longer drops a packet whose first word is not. The first six
cuts never cut at lane 1.

Results
-------

Benches built with ``make sim`` (the real RTL) and, for each mutant, from a
copy of the sources outside the repository with only line 507 changed, run
as::

    build/tb/obj/Vstadel_tb +test=errors +period_ns=0.88888 [+seed=N]

Survivor 0 was written into the copy as
``~((16'hFFFF << open_phase) ^ 16'h0002)``.

========== ============ ================ ================ ================
Seed       Real RTL     Shift mutant,    Shift mutant,    Survivor 0,
           (both        bench of         bench of         bench of
           benches)     36e62b7          f15125a          f15125a
========== ============ ================ ================ ================
default    BENCH PASS   BENCH FAIL, 160  BENCH FAIL, 200  BENCH FAIL, 80
                        errors           errors           errors
1          BENCH PASS   FAIL, 160        FAIL, 200        FAIL, 80
2          BENCH PASS   FAIL, 160        FAIL, 200        FAIL, 80
3          BENCH PASS   FAIL, 159        FAIL, 200        FAIL, 80
========== ============ ================ ================ ================

The error counts are the errors run's own totals ("errors: done, N
errors"). The bench prints the first 60 errors, and in every failing run
they fall on all eight ports.

The first errors of port 0 with the shift mutant (default seed, bench of
36e62b7)::

    [2403.372 ns] BENCH ERROR: port 0 descriptor VL1 DLID 0x03d8 PktLen 20 matches no packet sent
    [2408.700 ns] BENCH ERROR: port 0 VL2 packet DLID 0x03e8 (82 bytes, first beat at 2398.190 ns) was never stored

The first is the cut from lane 10, stored by the mutant, the second the cut
from lane 2, dropped by it. With survivor 0 (default seed, bench of
f15125a)::

    [2428.236 ns] BENCH ERROR: port 0 VL2 packet DLID 0x0438 (82 bytes, first beat at 2417.390 ns) was never stored
    [2430.012 ns] BENCH ERROR: port 0 descriptor VL3 DLID 0x0448 PktLen 20 matches no packet sent

that is, the lane-1 cut from start lane 1 dropped and the one from start
lane 2 stored. In each case the later errors follow from the packets that
these shift. ``make sim`` passes all ten runs on the real RTL with the
bench of f15125a (62.1 s, with layout and sign-off runs on the machine).
The errors run ends at 16,310 ns with the bench before the change and with
both benches after it, so the bench's simulated time is unchanged.

What stays open
---------------

- The new cuts are all made by a lane with ``gend`` and ``bend``, in
  packets with a local route header that their own port reads; a data or
  link start as the cutting lane inside the first word is not tried.
- A packet that an RX reset cuts inside its first word is not held to the
  drop: the bench gives every packet near a reset an uncertain fate. The
  reset's cut mark enters the same term whole (``checked_cut``), so the lane
  mask does not decide it.
- The sign-off command's mutant check draws its own mutants; the shift
  mutant was run by hand, as above, and survivor 0 by hand too. Whether the
  command's own check now catches survivor 0 is shown by the partition's
  whole run on the bench of f15125a (``runs/ll_port_signoff.rst``).
