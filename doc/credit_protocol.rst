Credit protocol
===============

Each port runs link-level credit flow control on VL0 to VL7, as the
InfiniBand Architecture Specification, Volume 1, section 7.9 defines it.
Credits count 64-byte blocks modulo 4,096. VL15 is outside flow control, so
its packets are never charged at the sender and never counted at the
receiver. The interface chapter defines the counters and the flow-control
packet. This chapter gives where each counter changes in the pipeline, what
happens when two changes meet in one cycle, and the two Murphi models that
check the protocol ahead of the credit logic.

Counters
--------

Every counter below is kept per VL.

============ ===== ========= ===========================================================
Counter      Bits  Kept in   Changes
============ ===== ========= ===========================================================
``FCTBS``    12    tx_arb    rises by ``b`` in the cycle that grants a packet of ``b`` blocks
``SENT``     12    tx_pack   rises by ``b`` when a data packet's start is placed on the link
``CL``       12    tx_arb    takes the FCCL of a received flow-control packet, written by
                             rx_link two cycles after the beat that carried it
``ABR``      12    rx_align  rises by ``b`` one cycle after the beat that holds the
                             packet's first aligned word, and is resynchronized by rx_link
``FREE``     9     rx_align  falls by ``b`` in the same cycle as the ``ABR`` count, and
                             rises by one two cycles after the crossbar reads a block
============ ===== ========= ===========================================================

After reset ``FCTBS``, ``SENT``, ``CL`` and ``ABR`` are zero and ``FREE``
holds the region's size, so a VL sends no data packet until its first FCCL
arrives. The top returns at most one freed block a cycle, for any VL.

A packet that starts after lane 0 and does not end in its beat has its first
aligned word in the next beat, so its count and reservation wait for that
beat.

The table gives the pipeline as the models were written. In the RTL, ``ABR``
is held in rx_link, which takes each packet's blocks from rx_lanes with a flag
for packets that follow a flow-control packet in the same beat, and ``SENT``
is held in fc_gen, counted from the data starts that tx_pack reports. The
stage at which each counter moves was not compared cycle by cycle with the
models. The rules that matter at the pins (wire order for the resync, no
FCCL that exceeds the free room, FCTBS counting only blocks on the link) are
checked by the testbench cases listed at the end of this chapter.

Sending
-------

tx_arb grants a packet of ``b`` blocks on VL ``v`` only if
``(CL - (FCTBS + b)) mod 4096 <= 2048``. It reads ``CL`` and ``FCTBS`` in
the granting cycle and charges in the same cycle, so the next cycle's check
on that VL already sees the charge and the VL can be granted back to back.
The check must use ``FCTBS``, which counts the packets granted but not yet
on the link. A check against ``SENT`` lets consecutive grants spend the same
credit.

Flow-control packets
--------------------

fc_gen samples ``ABR`` and ``FREE`` in one cycle and builds
``FCCL = (ABR + min(FREE, 2048)) mod 4096``. A region holds at most 256
blocks, so the cap is never reached. tx_pack fills in the FCTBS field as it
places the packet on the link, from ``SENT``, counting any data packet placed
ahead of it in the same beat. The field therefore counts exactly the data
packets that precede the flow-control packet on the wire, which is what the
far end's ``ABR`` has counted when the packet reaches it. Taking ``FCTBS``
from tx_arb instead would count packets that are granted but still waiting
for the crossbar's beats, and a far end that resynchronized to that value
would count them twice and advertise room that it does not have.

A flow-control packet that fails its LPCRC is discarded. The next one for the
VL restores ``CL`` and ``ABR``, because both are absolute counts.

Same-cycle outcomes
-------------------

=========================================== ================================================
Updates that meet on one VL                 Outcome
=========================================== ================================================
``CL`` write and a grant                    ``CL`` takes the new FCCL and ``FCTBS`` rises by
                                            ``b``. The grant was checked against the old
                                            ``CL``, which is safe because the FCCL values from
                                            one far end never fall.
Reservation and a freed-block return        ``FREE`` becomes ``FREE - b + 1``.
``ABR`` count and ``ABR`` resynchronization ``ABR`` becomes ``FCTBS + behind + now``, as
                                            below.
fc_gen sample and a count                   fc_gen reads the registers before the cycle's
                                            update. ``ABR`` and ``FREE`` change in the same
                                            cycle, so FCCL never falls.
Flow-control and data packet sent together  The FCTBS field counts the data packets placed
                                            ahead of it in the beat.
=========================================== ================================================

rx_align counts a data packet one cycle after the beat that holds its first
aligned word, and rx_link resynchronizes two cycles after the beat that holds
the flow-control packet. A data packet that follows the flow-control packet
in the same beat has therefore been counted one cycle before the
resynchronization, and one in the next beat is counted in the same cycle. In
the resynchronization cycle:

``ABR = (FCTBS + behind + now) mod 4096``

Here ``behind`` is the blocks of the VL's data packets that follow the
flow-control packet in its beat and have their first aligned word in that
beat, which rx_lanes passes to rx_link with the packet, and ``now`` is the
blocks that rx_align counts for the VL in the same cycle. Packets ahead of
the flow-control packet are already in its FCTBS, so their blocks are
dropped. The rule holds only while rx_link's resynchronization stage is
exactly one cycle after rx_align's counting stage. If either pipeline changes
depth, the rule and the pipeline model must change with it. With no data
packet lost on the link, the resynchronization leaves ``ABR`` unchanged.

If a beat carries two flow-control packets for one VL, the later one is used
and ``behind`` counts the packets after it. The models do not contain this
case.

Models
------

``make model`` checks both models with Rumur. It writes everything to
``build/model/``, limits every run to five minutes and four threads, and
fails when a run finds an error, runs out of time, or when a tool or a line
of its report is missing. It then runs each mutant described below, which
must fail on its own check.

Both models use a modulus of 16 blocks in place of 4,096 and a send window of
8 in place of 2,048, regions of four blocks, and packets of one or two
blocks. Four blocks is the smallest region that holds two packets of the
largest size, so a packet can wait for credit while two are stored, and a
stale FCCL can miss a whole packet that is already stored. Sixteen is the
smallest power of two whose half, the window, is larger than a region, as
2,048 is larger than 256 in the design. The FCCL cap is then never reached,
and a sender that is short of credit by up to one packet can never read as
having credit. The counters wrap after 16 blocks, and both models reach a state in
which ``CL`` has wrapped and ``FCTBS`` has not.

The link model (``model/credit_link.m``) has port A sending data on one VL to
port B. B's crossbar reads one block at a time in packet order, and the freed
blocks return to ``FREE`` later. B sends FCCL, A sends FCTBS, either kind can
be lost, and each direction of the link is in order. A message that the
receiving state does not expect is an error: a data packet without room, an
FCTBS that differs from ``ABR`` (no data packet is lost, so none may differ)
or an FCCL that moves ``CL`` backwards.

The pipeline model (``model/credit_pipeline.m``) has one port cycle by cycle
with the far end at message level. In each cycle the port may take a beat of
up to two new items after the end of a held packet, grant one packet, and
place a data packet and a flow-control packet on the link in either order.
Granted packets wait in order for tx_pack. Crossbar reads, new packets at
tx_arb and fc_gen's samples fall between clock edges. Data runs one way per
run, out of the port (``credit_pipeline_outbound``) or into it
(``credit_pipeline_inbound``), and flow-control packets run both ways in both
runs. The two directions have no
counter in common, and together they did not finish in five minutes.

============================================ ======== ========
Check                                        Link     Pipeline
============================================ ======== ========
no receive buffer overflows                  yes      yes
``FREE``, stored and returning blocks add up yes      yes
sender's credit covered by free blocks       yes      yes
``FCTBS - ABR`` equals the blocks in flight  yes      no
counters agree whenever the link is idle     no       yes
``CL`` never moves backwards                 yes      yes
``ABR`` equals each FCTBS that arrives       yes      far end
packets leave a region in order              yes      no
every waiting packet is eventually sent      yes      yes
full credit comes back when traffic stops    yes      yes
no state without a successor                 yes      yes
============================================ ======== ========

Progress is checked with Rumur's liveness properties. Such a property holds
when some state in which it is true can be reached from every reachable
state, so the far end's reader and the flow-control packets are taken to go
on. Each model also names the
scenarios that it must reach (for example a grant in the cycle of a ``CL``
write, or a resynchronization in the cycle of a count), and a scenario that
is never reached fails the run.

Results
-------

The run was ``make model`` from the repository root, started 2026-12-23 05:27
UTC, with Rumur 2025.02.02 and GCC 12.4 (``-O2 -mcx16``) on a 15-core host.
All three runs passed and all 21 mutants were caught, in 8 minutes 21
seconds.

========================== ========== =========== ======= ==========
Run                        States     Rules fired Time    State size
========================== ========== =========== ======= ==========
credit_link                1,382,016  8,201,984   17 s    160 bits
credit_pipeline_outbound   2,098,656  16,310,336  91 s    189 bits
credit_pipeline_inbound    2,733,312  20,614,176  104 s   189 bits
========================== ========== =========== ======= ==========

Larger models did not finish. The link model with two VLs had used more than
10 GB without a result after 30 minutes. An earlier form of the pipeline
model with data in both directions had explored 27 million states after ten
minutes without finishing, and 13 million in 200 seconds at modulus 8 with
three-block regions.

What the models leave out
-------------------------

The link model leaves out:

- a second VL. No rule reads two VLs' counters, so every run with more VLs
  projects onto a run of one VL, but two VLs on one wire were not checked
  together.
- VL8 to VL15 packets, drops for lack of room, and data packets lost or
  corrupted on the link. The resynchronization of ``ABR`` is therefore only
  checked where it changes nothing.
- link training, resets and any error other than a lost flow-control packet.

The pipeline model leaves out, in addition:

- every VL but one. What the VLs use in common (one grant, one beat and one
  freed block a cycle) appears as cycles in which the VL does nothing.
- data in both directions at once.
- more than two granted packets between tx_arb and the link, more than three
  flow-control packets arriving or two leaving at once, and more than one
  flow-control packet for the VL in a beat.
- the length of the grant-to-link path, the crossbar and tx_data, which are
  reduced to an ordered queue, and the programmed flow-control interval,
  which is free.

Findings
--------

Three rules were wrong in the first pipeline model. Each is now a mutant of
the model and a testbench case.

The FCTBS field was first taken from tx_arb's ``FCTBS``. With a two-block
packet granted and a flow-control packet placed ahead of it, the far end
received FCTBS 2 with ``ABR`` at 0 (``far-end ABR out of step with FCTBS``).
The field now comes from ``SENT`` at placement.

The resynchronization first wrote ``ABR = FCTBS + now``. A beat with a
flow-control packet and then a one-block data packet left ``ABR`` one block
short once the link was idle (``counters agree when idle``), because the data
packet had been counted a cycle before the resynchronization overwrote it.
The ``behind`` term fixes it.

Moving the ``ABR`` count to the resynchronization stage instead made fc_gen
sample ``FREE`` after a reservation and ``ABR`` before its count. FCCL fell
from 4 to 3 (``far-end credit limit moved backwards``). ``ABR`` and ``FREE``
now change in the same cycle.

Mutants
-------

Each mutant puts one wrong rule into a model. Mutants of an overflow
assertion also drop the invariants, which would fail first, and mutants of a
liveness property drop the scenarios, because an unreached scenario ends the
run before liveness is checked.

=================================== ======================================= =====================================================
Mutant                              Wrong rule                              Caught by
=================================== ======================================= =====================================================
link_send_rule_unsigned             send check without the modulus          every waiting packet is sent
link_fccl_one_extra                 FCCL one block too high                 credit covered by free blocks
link_overflow_unguarded             the same, without invariants            buffer overflow
link_fctbs_one_ahead                FCTBS field one block too high          ABR out of step with FCTBS
link_reader_takes_newest            reader takes the newest packet          packet left out of order
link_abr_not_counted                data packet not counted in ``ABR``      blocks in flight match FCTBS minus ABR
link_return_lost                    freed block never returned              buffer accounting
link_fccl_short_when_empty          FCCL one short when the region is empty full credit comes back
link_no_fccl                        port B sends no FCCL                    scenario "region full with a packet waiting"
pipeline_fctbs_from_charge          FCTBS field from tx_arb                 far-end ABR out of step with FCTBS
pipeline_check_against_wire         credit check against ``SENT``           far-end credit covered by far-end free blocks
pipeline_far_overflow_unguarded     the same, without invariants            far-end buffer overflow
pipeline_cl_write_drops_charge      ``CL`` write cancels the charge         far-end credit covered by far-end free blocks
pipeline_no_two_block_grant         two-block packets never granted         every waiting packet is granted
pipeline_fccl_one_extra             FCCL one block too high                 credit covered by free blocks
pipeline_overflow_unguarded         the same, without invariants            buffer overflow at this port
pipeline_resync_drops_behind        resynchronization without ``behind``    counters agree when idle
pipeline_resync_counts_ahead        ``behind`` includes packets ahead       counters agree when idle
pipeline_count_after_reserve        ``ABR`` counted a cycle after ``FREE``  far-end credit limit moved backwards
pipeline_reserve_drops_return       reservation cancels the return          buffer accounting
pipeline_fccl_short_when_empty      FCCL one short when the region is empty full credit comes back
=================================== ======================================= =====================================================

Some checks have not been seen to fail. The pipeline's own ``credit limit
moved backwards`` is the same test as the far end's copy, which
``pipeline_count_after_reserve`` fails, but no mutant sends the port a
falling FCCL, and in the link model every mutant that lowers an FCCL fails an
invariant first. No pipeline scenario has been seen unreached. The check for
a state without a successor has not failed either, because in both models a
flow-control packet can always be sent or lost, so a stuck sender shows as a
liveness failure instead.

Testbench cases
---------------

These cases come from the findings and from the decisions in this chapter.
Each assumes a far end in the testbench that keeps its own ``ABR`` and
``FREE`` and checks every flow-control packet and every stored block against
them.

================================= ================================================ ===============================================
Case                              Stimulus                                         Expected outcome
================================= ================================================ ===============================================
``fctbs_counts_sent_only``        Grant a two-block packet on VL ``v``, hold the   The flow-control packet's FCTBS excludes the
                                  crossbar's beats for it, and let fc_gen send for held packet, and the far end's ``ABR`` equals
                                  ``v`` meanwhile.                                 every FCTBS that it receives.
``resync_then_data_same_beat``    One beat with a flow-control packet for ``v``    ``ABR`` ends one block above the FCTBS, and the
                                  and, in a later lane, a one-block data packet on next FCCL is ``FCTBS + 1 + FREE``.
                                  ``v`` that ends in the beat, then idle.
``fccl_never_falls``              Shortest flow-control interval, data arriving    Each FCCL for ``v`` is at or above the one
                                  on ``v``, no crossbar reads.                     before, modulo 4,096.
``resync_then_data_next_beat``    Flow-control packet for ``v`` in one beat, a     ``ABR`` equals the FCTBS plus the packet's
                                  data packet on ``v`` in lane 0 of the next.      blocks.
``data_then_resync_same_beat``    A packet on ``v`` starting in the last lane of   ``ABR`` equals the FCTBS, with the packet
                                  one beat, its end and a flow-control packet for  counted once.
                                  ``v`` in the next.
``resync_consecutive_beats``      Flow-control packets for ``v`` in two            ``ABR`` equals the second FCTBS plus the
                                  consecutive beats with data packets around them. blocks after it.
``cl_write_with_grant``           A ``CL`` write and a grant on ``v`` in one cycle ``CL`` equals the new FCCL, ``FCTBS`` rises by
                                                                                   the packet's blocks, and no grant exceeds the
                                                                                   limit in force in its cycle.
``reserve_with_return``           A reservation and a freed-block return on ``v``  ``FREE`` changes by ``1 - b``, and returns to
                                  in one cycle.                                    the region's size when the buffer drains.
``back_to_back_one_credit``       Credit for one two-block packet on ``v`` and two The second packet waits for the next FCCL, and
                                  queued.                                          the far end is never overrun.
``credit_wrap``                   More than 4,096 blocks on ``v`` with the far end ``CL`` passes 4,095 before ``FCTBS`` does, and
                                  advertising across the wrap.                     grants go on without a stall or an overrun.
``lost_flow_control``             A bad LPCRC on one flow-control packet each way. The packet is discarded, and ``CL`` and
                                                                                   ``ABR`` recover at the next one.
``no_credit_after_reset``         Data queued on ``v`` from reset.                 Nothing is granted on ``v`` before its first
                                                                                   FCCL.
``region_full_recovers``          Fill the far end's region on ``v`` with a packet Granting resumes as blocks are freed, and the
                                  waiting, then let its reader drain.              full region's credit returns once idle.
================================= ================================================ ===============================================
