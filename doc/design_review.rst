Design review
=============

The plan was reviewed twice by engineers who had no part in it, from the
requirements and the plan alone. Each finding below comes with the case that
fails, its severity, what was done and the test or run that covers it. The
first review gave DR1 to DR14. The second gave DR15 to DR19, which changed the
bank mapping, the receive segment count, the storage check, the reset
distribution and the transmit descriptor interface. A later change to the
clock plan, which schedules the crossbar capture registers early, was
reviewed the same way from the requirements, the plan and the change's
figures, and gave DR20 to DR24. The specification in this folder already
carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - A line-rate stream of 30-byte packets put word 0 of every block in bank 0,
       which needs 1,667 M accesses a second from a bank that does 1,125 M.
     - serious
     - Superseded by DR17: each stored word goes to the bank opposite the last
       word written, so single-word packets alternate banks.
     - bench ``streams`` (26 and 30 bytes)
   * - DR2
     - 42-byte packets at line rate need 1,190 M words a second against one
       write a cycle, so the receive FIFO overflows after about 150 beats.
     - serious
     - Two write ports a cycle, one per bank. With DR17, the two words of a
       cycle always go to different banks. A write that meets a read of its
       bank waits one cycle in that bank's holding register.
     - bench ``streams`` (34, 42 and 66 bytes)
   * - DR3
     - 34-, 38-, 42- and 66-byte streams need more than 2,250 M word accesses a
       second because each packet starts a new word.
     - serious, not fixed
     - Packed storage needs a readable partial word per VL and a crossbar that
       packs transmit beats. It is a listed limit with its measured rates.
     - bench ``streams`` rates in the README
   * - DR4
     - A packet that starts on lane 15 was timed from its second beat, and took
       12.73 ns from its first.
     - serious
     - Counted from the first beat. The partition's output register drives the
       bank, and the bank mux feeds the crossbar register: 3 RX + 9 core cycles
       (11.84 ns) with the lane decode in two stages.
     - bench ``latency`` (every start lane)
   * - DR5
     - A one-block packet was held until its CRC status came, which broke the
       latency bound.
     - serious
     - A block is readable once written. The status has its own path, and only
       the transmitting port's end delimiter waits for it.
     - bench ``latency`` (one-block packets)
   * - DR6
     - A bit error in a masked GRH field fails only the VCRC. The transmit path
       regenerated a good VCRC and ended the packet good.
     - serious
     - The receive status reaches the transmit port, and a bad packet ends with
       the bad-end mask.
     - bench ``errors``
   * - DR7
     - Each reset reached one side of the receive FIFO, so a lone reset re-read
       stale or consumed entries, and a cut packet never ended.
     - serious
     - Both resets reach both sides. Pointers stay at zero until both are
       released. A cut packet is closed bad and later lanes wait for a start.
     - bench ``resets``
   * - DR8
     - A VL15 packet overwrote an unread one, a VL9 packet had no region, and
       VL15 never had transmit credit.
     - serious
     - Storage is decided at the first word for every VL (DR16). VL8 to VL14 are
       dropped and counted. VL15 is granted first without credit.
     - bench ``credit``
   * - DR9
     - The arbiter charged the queued VL, but the data path looked the VL up
       again and could send on another.
     - serious
     - The VL is fixed once, when the descriptor is mapped (DR19), and carried
       to the packet's LRH.
     - bench ``arbitration`` (table write under traffic)
   * - DR10
     - Four descriptor slots per VL give four grants in five cycles, 187 Gb/s
       for 26-byte packets on one VL.
     - major
     - The grant-to-refill loop is six cycles, so each VL holds 8 descriptors
       (at least 0.855 x 6).
     - bench ``arbitration`` (back-to-back grants)
   * - DR11
     - The far ports' clock pins are about 830 um from the root, which left no
       room under the 595 ps cap for late offsets.
     - major
     - An SLVT inverter trunk on a double-width rule, about 300 ps to each
       partition pin, only early offsets, and the loops closed in logic.
       The trunk is drawn at the minimum width, since sign-off reads every
       wire at the rules' one width; on sign-off's parasitics the insertion
       is 689.3 ps, over the cap (row insertion_core_clk, run
       stadel_ll_clock_eco).
     - insertion script after the first clock tree (fails: open)
   * - DR12
     - A SCAN_CLK mux in each partition made the top's sinks lag the
       partitions' by about 180 ps at FF in shift mode.
     - serious
     - Test clock muxes only at the top's clock roots, so each partition pin
       carries either clock through the same tree.
     - flat timing in ``shift`` at FF
   * - DR13
     - Upright banks with 1:3.3 partitions give 43%, not 52%.
     - major
     - The rotated bank is a gate, proved by one routed bank before the
       partition outline is frozen. The gate failed (1,111 router violations at
       the M4 pins), so the banks stand upright and the top's utilization miss
       (about 39% against 52%) is listed with its cause.
     - rotated-bank probe run
   * - DR14
     - The 54 to 66 um gaps between bank pairs would fail a 12 um channel rule.
     - minor
     - Those gaps are placement regions for the port's buffer control.
     - floorplan check script
   * - DR15
     - A 34-byte packet on lane 1, then a 26-byte packet and a third start, put
       three data segments in one beat and completed three words. Two
       segments and two words lose a header or a word.
     - serious
     - Two starts plus one continuing packet per beat. Lane decode and the CRC
       take three segments, and a queue ahead of the two write ports takes the
       third word.
     - bench ``streams`` (26-byte back to back) and ``workload``
   * - DR16
     - A VL0 packet whose VL field is corrupted to 1 arrives while VL1's region
       is full. Writing at VL1's write position overwrote an unread good packet.
     - serious
     - Every VL reserves the whole packet by its ``PktLen`` at the first word,
       and drops it whole when the room is not there. Excess words of a longer
       body are discarded and the packet is marked bad.
     - bench ``credit`` (corrupted VL into a full region) and ``errors`` (length)
   * - DR17
     - With bank = word XOR block bit 0, 66-byte packets starting at even blocks
       put two of three words in bank 1, which limits them to 148.5 Gb/s.
     - serious
     - Each stored word goes to the bank opposite the last word written. The top
       records the first word's bank for each block and reads by the same rule.
     - bench ``streams`` (66 bytes) and ``bank_balance``
   * - DR18
     - The top and the partitions each synchronized CORE_RST_N, so a release near
       a clock edge could let the top start a cycle early and lose a descriptor.
     - serious
     - CORE_RST_N and RING_RST_N are synchronized once in the top and reach
       every level through the same number of register stages.
     - bench ``resets`` (reset release in every phase)
   * - DR19
     - The crossbar knew each packet's SL but not its output VL, so per-SL or
       per-port descriptor limits either overflowed a VL queue or blocked a
       VL with credit behind one without.
     - serious
     - The port exports its SL-to-VL table. The crossbar sends each descriptor
       on its output VL and gets descriptor credits back per VL.
     - bench ``arbitration`` (two SLs on a VL without credit)
   * - DR20
     - Sign-off charges about 95 ps at SS between the budgets' reference
       register (639.0 ps late) and a capturing register at the mean
       (543.9 ps early), and the plan's budget has no term for it. With hold
       padding 2.65 times as long at SS as at FF, the crossbar transmit inputs
       missed setup by 21.0 ps with hold met by 0.1 ps.
     - major
     - The capture registers, and the crossbar read request registers, are
       scheduled 50 ps early (crossbar_capture), against the plan's rule that
       port registers are never scheduled. The schedule is applied when the
       tree is built, ahead of every hold repair.
     - sign-off timing of the top
   * - DR21
     - Moving 2,256 of the 13,210 registers by -50 ps moves the mean that
       every port budget counts from by about -8.5 ps, so the other inputs lose
       hold at FF and the outputs lose setup at SS. Offsets measured against
       that mean would also read about 9 ps short.
     - minor
     - The schedule's own offsets count from the mean of the unscheduled
       registers, in the tree build and the schedule check. Sign-off's mean
       takes every register, and its timing judges the rest.
     - schedule check, sign-off timing of the top
   * - DR22
     - SCAN_CLK runs through the same tree, so a scan link from an early
       register into an unscheduled flop loses about 40 ps of hold at FF.
     - minor
     - The repair on sign-off parasitics also repairs hold in shift mode.
     - sign-off shift timing of the top
   * - DR23
     - A leaf buffer moved up a column tree past a clock gate would clock its
       sinks ungated.
     - minor
     - A move up the tree stops at any clock gate.
     - clock tree stage log
   * - DR24
     - The change does not bring the hold buffers inside 10% or the insertion
       inside 595 ps: removing even 57% of the padding on the crossbar inputs
       leaves about 12%.
     - major
     - The flow times outputs as sign-off does, so its repairs no longer pad
       outputs that sign-off passes; the hold buffers are 8.11% of the top's
       cell area (run stadel_ll_clock_eco). The insertion stays open with its
       figure (row insertion_core_clk).
     - hold-buffer check (passes) and insertion check (fails: open)
