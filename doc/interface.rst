Stadel-LL interface
===================

Stadel-LL is the link layer of eight 4x HDR InfiniBand switch ports. Each port
receives 256-bit beats from its PCS, checks and stores the data packets in a
receive buffer that the crossbar reads, and sends the crossbar's packets to its
PCS under credit flow control. This document gives everything that is seen at
the pins of the top ``stadel_ll`` and of the port partition ``ll_port``, and
the registers on the ring, in enough detail to verify the design from. The
packet formats follow the InfiniBand Architecture Specification, Volume 1,
chapter 7 (link layer). Where this document is more precise, it wins.

All sizes below come from the package ``stadel_pkg``:

==================== ===== ==================================================
Parameter            Value Meaning
==================== ===== ==================================================
``PORTS``            8     ports, one ``ll_port`` each
``LANES``            16    16-bit lanes in a 256-bit beat
``BLOCKS``           256   64-byte credit blocks in a port's receive buffer
``ARB_TABLE_DEPTH``  16    entries in each VL arbitration table
``TXQ_DEPTH``        8     transmit descriptors held per VL (VL0 to VL7, VL15)
``TXD_DEPTH``        10    transmit beats buffered per port
``SCAN_CHAINS``      64    scan chains at the top
``PORT_SCAN_CHAINS`` 50    scan chains at a partition
==================== ===== ==================================================

Conventions
-----------

Byte ``k`` of a beat or word is ``data[8k+7:8k]``, and lane ``i`` is
``data[16i+15:16i]`` (bytes ``2i`` and ``2i+1``). Bytes go on the wire in
increasing ``k``, so lane 0 is first. A packet's byte 0 is the low byte of its
start lane. Multi-byte header fields are big-endian, as on the wire: byte 2 of
the LRH holds ``DLID[15:8]``.

Lane masks are 16 bits wide, bit ``i`` for lane ``i``. A signal named ``*_n``
is active low. Every output of a level comes from a register, and every input
is registered before it reaches logic, except ``pcs_tx_ready`` and the
buffer write ports, as their sections say.

Packets
-------

Data packets
~~~~~~~~~~~~

A data packet starts with the local route header (LRH) and ends with the
16-bit VCRC. Its length in bytes is ``4 * PktLen + 2``, where ``PktLen`` is
the LRH field, so a data packet covers an odd number of lanes and its VCRC is
its last lane. Legal ``PktLen`` values are 6 to 1056 (26 to 4,226 bytes).

======== ================================================================
LRH byte Contents
======== ================================================================
0        ``VL[3:0]`` (bits 7:4), ``LVer[3:0]``
1        ``SL[3:0]`` (bits 7:4), two reserved bits, ``LNH[1:0]``
2, 3     ``DLID[15:0]``
4, 5     five reserved bits, ``PktLen[10:0]``
6, 7     ``SLID[15:0]``
======== ================================================================

``LNH`` 2'b10 means a BTH follows the LRH at byte 8, and 2'b11 means a 40-byte
GRH follows at byte 8 and the BTH at byte 48. Packets with ``LNH[1]`` = 0 are
raw packets, which carry no ICRC.

The ICRC is the 4 bytes before the VCRC. It covers every byte from LRH byte 0
to the byte before the ICRC, with these variant fields taken as all ones:

================= ======================= ======================
Field             LNH 2'b10 (byte, bits)  LNH 2'b11 (byte, bits)
================= ======================= ======================
LRH ``VL``        0, 7:4                  0, 7:4
GRH ``TClass``    none                    8 bits 3:0, 9 bits 7:4
GRH ``FlowLabel`` none                    9 bits 3:0, 10, 11
GRH ``HopLmt``    none                    15
BTH ``Resv8a``    12                      52
================= ======================= ======================

The VCRC covers every byte from LRH byte 0 to the last ICRC byte (to the last
payload byte of a raw packet), with no field masked.

Link packets
~~~~~~~~~~~~

A link packet (flow control) is 6 bytes, three lanes:

==== ==============================================
Byte Contents
==== ==============================================
0    ``Op[3:0]`` (bits 7:4), ``FCTBS[11:8]``
1    ``FCTBS[7:0]``
2    ``VL[3:0]`` (bits 7:4), ``FCCL[11:8]``
3    ``FCCL[7:0]``
4, 5 ``LPCRC``
==== ==============================================

``Op`` 0 is a normal flow-control packet and ``Op`` 1 an initialization
packet, and both are handled alike. A link packet with any other ``Op``, a
``VL`` above 7 or a failed LPCRC is discarded and counted in ``CNT_LINK_ERR``.

CRC definitions
~~~~~~~~~~~~~~~

All three CRCs are computed the same way, with the register reflected:

.. code-block:: text

   crc = all ones (W bits)
   for each covered byte b, in wire order:
       crc = crc XOR b                     (into bits 7:0)
       repeat 8 times:
           crc = (crc >> 1) XOR (POLY if bit 0 of crc was 1 else 0)
   field = NOT crc

====== == ============ ===========================================
CRC    W  POLY         Covered bytes
====== == ============ ===========================================
ICRC   32 0xEDB88320   LRH byte 0 to the last byte before the ICRC, variant fields as ones
VCRC   16 0xD008       LRH byte 0 to the last ICRC byte
LPCRC  16 0xD008       link packet bytes 0 to 3
====== == ============ ===========================================

``POLY`` is the bit-reversed form of the generator (0x04C11DB7 for CRC-32 and
0x100B for CRC-16). The field goes on the wire low byte first: ``field[7:0]``,
then ``field[15:8]``, and so on.

Credit blocks
~~~~~~~~~~~~~

A data packet of ``n`` bytes takes ``ceil(n / 64)`` blocks of buffer space and
of credit, and ``ceil(n / 32)`` buffer words. VL15 packets take buffer space
but never credit.

PCS receive interface
---------------------

One beat moves in every RX_CLK cycle in which ``pcs_rx_valid`` is high. The
PCS cannot be stalled.

====================== === ===== ==============================================
Partition port         Dir Width Meaning
====================== === ===== ==============================================
``pcs_rx_valid``       in  1     a beat is present
``pcs_rx_data``        in  256   the beat's 16 lanes
``pcs_rx_dstart``      in  16    a data packet starts on lane ``i``
``pcs_rx_lstart``      in  16    a link packet starts on lane ``i``
``pcs_rx_gend``        in  16    lane ``i`` is the last lane of a data packet, with a good end delimiter
``pcs_rx_bend``        in  16    lane ``i`` is the last lane of a data packet that the sender marked bad
====================== === ===== ==============================================

At the top the same ports are ``pcs<p>_rx_*`` for port ``p``, on ``RX_CLK<p>``.

The masks describe the lanes of a valid beat. Lanes outside any packet are
idle. Link packets end implicitly on their third lane, which may lie in the
next valid beat. A data packet may span any number of beats and continues in
the next valid beat. One beat holds at most two data packet starts and at
most six link packet starts, and so at most three data packet segments: the
end of a packet that started earlier, one whole packet and the start of
another. Beats with ``pcs_rx_valid`` low carry nothing and do not break a
packet.

A beat whose masks break these rules (a start inside an open packet, an end
with no open packet, a lane in two packets, ``gend`` and ``bend`` on one lane,
a third data start) is a protocol error. A start and an end on one lane make a
two-byte packet, dropped at its end as too short. The port discards the lanes
from the first faulty one on, later starts of that beat included, and drops an
open link packet without a count. A packet whose first word is complete ahead
of the first faulty lane is stored and closed with bad status, unless Receive
processing drops it at that word. A protocol error counts one
``CNT_LENGTH_ERR`` in all, the packet that it cuts included. Lanes are
discarded up to the first data or link start of a later beat, and the lanes
before that start are discarded without a count. No other response is
specified.

Receive processing
~~~~~~~~~~~~~~~~~~

For each data packet whose body is 26 bytes or more the port decides at the
packet's first word whether it is stored:

1. A packet on VL8 to VL14, on a VL whose region has zero blocks, or with
   ``PktLen`` outside 6 to 1056 is dropped whole and counted in
   ``CNT_DROP_VL``.
2. Otherwise the packet needs ``ceil((4 * PktLen + 2) / 64)`` free blocks in
   its VL's region. If fewer are free it is dropped whole and counted in
   ``CNT_DROP_FULL``. This applies to every VL, VL15 included.
3. Otherwise the blocks are reserved, the descriptor is sent, and the packet's
   words are written from lane 0 of its first block.

A data packet whose body is shorter than 26 bytes is dropped at its end and
adds nothing to ABR. A body shorter than 26 bytes counts in ``CNT_LENGTH_ERR``
alone, whatever its VL and ``PktLen``. A packet that a protocol error or an RX
reset cuts before its first word is complete is dropped and has no count of
its own.

A stored packet whose body runs past its ``PktLen`` has the excess discarded.
One that ends before its ``PktLen`` has its remaining reserved words left
unwritten but made readable. Both are marked bad and counted in
``CNT_LENGTH_ERR``. A stored packet is also marked bad for a VCRC error
(``CNT_VCRC_ERR``), an ICRC error (``CNT_ICRC_ERR``) or a bad end delimiter
(``CNT_BAD_END``). A packet with several faults is counted once, in the first
of these that applies: length, bad end, VCRC, ICRC. Cut-through storage never
drops a packet for a CRC error. Every stored packet counts in ``CNT_RX_PKTS``.

Every data packet on VL0 to VL7 that is stored or dropped by rule 2 adds its
blocks to that VL's ABR (see Credit protocol). A packet dropped by rule 1 adds
nothing to ABR.

PCS transmit interface
----------------------

====================== === ===== ==============================================
Partition port         Dir Width Meaning
====================== === ===== ==============================================
``pcs_tx_valid``       out 1     a beat is offered
``pcs_tx_data``        out 256   the beat's 16 lanes
``pcs_tx_dstart``      out 16    as for receive
``pcs_tx_lstart``      out 16    as for receive
``pcs_tx_gend``        out 16    as for receive
``pcs_tx_bend``        out 16    as for receive
``pcs_tx_ready``       in  1     the PCS takes the offered beat in this cycle
====================== === ===== ==============================================

At the top these are ``pcs<p>_tx_*`` on ``CORE_CLK``. A beat moves in each
cycle in which ``pcs_tx_valid`` and ``pcs_tx_ready`` are both high. Because
the handshake completes in the same cycle, ``pcs_tx_ready`` is used without a
register at either level. Inside the partition it only selects, at each
register that it decides, between next states prepared for both of its
values, so it passes one selection and its buffers before a register. An offered
beat stays unchanged until it moves. The beats keep the receive rules above:
at most two data packet starts and six link packet starts per beat. Packets
are packed onto any lane, so the link can carry 200 Gb/s of packets when the
PCS accepts 781.25 M beats a second. Idle lanes carry zeros, and never lie
inside a data packet: while the crossbar's next word of an open packet is
missing, the port offers no beat, or a beat that ends before the packet's next
lane.

Each transmitted data packet is the crossbar's packet with its LRH ``VL``
replaced by the VL of its descriptor and its VCRC computed anew over the new
bytes. The ICRC is sent unchanged. A packet whose receive status is bad ends
with its lane in ``pcs_tx_bend``, and a good one with its lane in
``pcs_tx_gend``.

Flow-control packets for VL0 to VL7 are sent as one round of eight link
packets, VL0 first, every ``FC_INTERVAL`` core cycles. The first round goes
out within 64 core cycles after ``CORE_RST_N`` rises. A round that falls due
while another waits is merged into it. A round goes out ahead of any data
packet that has not started, except one that waited through the round before,
which starts first. A round's eight link packets go out in consecutive lanes,
with no data lane between them. When ``FC_INTERVAL`` is 1 or 2, a new round is
due as soon as the last has left, so rounds and waiting data packets take
turns. The port sends ``Op`` 0.

Crossbar interface
------------------

All crossbar ports are on ``CORE_CLK``. The top's ports are
``xbar<p>_*`` for port ``p``. The table gives the top's names without the
port index.

Receive descriptors and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= === ===== ===============================================
Top port (``xbar<p>_``) Dir Width Meaning
======================= === ===== ===============================================
``rxd_valid``           out 1     a stored packet's descriptor
``rxd_vl``              out 4     its VL (0 to 7, or 15)
``rxd_sl``              out 4     its SL
``rxd_dlid``            out 16    its DLID
``rxd_pktlen``          out 11    its ``PktLen``
``rxd_bank``            out 1     the bank of its first word
``rxs_valid``           out 1     a stored packet's status
``rxs_vl``              out 4     the VL of that packet
``rxs_bad``             out 1     the packet is bad
======================= === ===== ===============================================

A descriptor leaves before or in the same cycle as the packet's first word
becomes readable. Statuses leave in the same order as descriptors within each
VL, at most 12 core cycles after the packet's last lane is taken into the
core domain. The two may leave in the same cycle for different packets.

A port sends at most one status a cycle. While ``RX_RST_N<p>`` is low, every
status of port ``p`` leaves within 11 core cycles (9.78 ns) of the reset's
fall, or in the cycle after the status ahead of it when statuses queue. The
last of them is the bad status of the packet that the reset cut, if a stored
packet was still open. The 11 cycles are three for the port's reset
synchronizer with up to one cycle of phase, one to mark the cut at the FIFO's
read side, two of lane decode, two waiting for the CRC results, and one each
for the status queue, the partition's output register and the crossbar output
register. The bound matters because the transmit port that forwards a packet
holds its last lane until the packet's status arrives.

Buffer read
~~~~~~~~~~~

======================= === ===== ===============================================
Top port (``xbar<p>_``) Dir Width Meaning
======================= === ===== ===============================================
``rd_valid``            in  1     a read request
``rd_vl``               in  4     the VL to read from
``rd_last``             in  1     this request reads the packet's last word
``rd_bank``             in  1     the packet's ``rxd_bank``, with every request for it
``rd_ready``            out 1     the port takes a request in this cycle
``rdata_valid``         out 1     read data
``rdata``               out 256   one buffer word
======================= === ===== ===============================================

A request moves when ``rd_valid`` and ``rd_ready`` are both high. A read
request that has not moved may be withdrawn. Each VL is read in order, word by
word, from the first word of its oldest stored packet. The crossbar must read
exactly ``ceil((4 * PktLen + 2) / 32)`` words of each packet, in descriptor
order within the VL, with ``rd_last`` on the last.
Packets of different VLs may be read interleaved. The port returns data in
request order, with ``rdata_valid`` high, three or more cycles after the
request moves. A word is returned as soon as it has been written, so a request
for a word that is not yet written waits. Word ``k`` of a packet holds bytes
``32k`` to ``32k + 31`` from lane 0. Bytes past the packet's end, and every
byte of a word that a short packet left unwritten, are undefined.

The port takes requests while it can hold them (two are held), so
``rd_ready`` can fall while a request waits for its word, for a held write
that a new write to the same bank forces out, or for core reset.

Word ``k`` of a packet lies in bank ``k[0] XOR rd_bank``, which is why each
request carries the bank from the packet's descriptor. A request with ``rd_vl``
of 8 to 14 is a protocol error and reads VL15's region.

Blocks are freed as the reads pass them: a block is freed one cycle after the
read of its second word, or of the packet's last word, has moved.

Transmit descriptors, grants and beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== === ===== =========================================
Top port (``xbar<p>_``)     Dir Width Meaning
=========================== === ===== =========================================
``sl2vl``                   out 64    SL-to-VL table, VL of SL ``s`` in bits ``4s+3:4s``
``txd_valid``               in  1     a transmit descriptor
``txd_vl``                  in  4     its output VL (0 to 7, or 15)
``txd_pktlen``              in  11    its ``PktLen``
``txd_tag``                 in  6     the crossbar's name for the packet
``txd_credit_valid``        out 1     one descriptor slot freed
``txd_credit_vl``           out 4     on this VL's queue
``grant_valid``             out 1     a descriptor is granted
``grant_tag``               out 6     the granted descriptor's tag
``txb_valid``               in  1     a transmit beat
``txb_data``                in  256   one packet word, lane 0 aligned
``txb_last``                in  1     the packet's last word
``txb_credit``              out 1     one beat slot freed
``txs_valid``               in  1     a transmitted packet's receive status
``txs_bad``                 in  1     the packet is bad
=========================== === ===== =========================================

The crossbar maps each packet's SL to its output VL with ``sl2vl`` and sends
the descriptor on that VL. The VL does not change after that: a change of the
table applies to descriptors that the crossbar maps after it sees the change.
The port queues descriptors per VL in arrival order. After the core reset ends
the crossbar holds ``TXQ_DEPTH`` descriptor credits for each of VL0 to VL7 and
VL15, spends one per descriptor, and gets one back with each
``txd_credit_valid``. A descriptor on VL8 to VL14 is a protocol error and is
discarded with its credit returned.

Each grant names one queued descriptor, and the crossbar must send that
packet's words on ``txb_*`` in grant order, each packet's words in order, with
``txb_last`` on the packet's last word. The crossbar may pause between a
packet's words. After the core reset the crossbar holds ``TXD_DEPTH`` beat
credits, spends one per beat and gets one back with each ``txb_credit``. The
port grants at most one descriptor a cycle, and can grant the same VL in
consecutive cycles. It stops granting while 16 granted packets have not yet
left the port with their status. A granted packet has left when the beat that
holds its last lane has moved to the PCS. A descriptor that arrives for a full
queue is a protocol error and is discarded without a credit.

For each granted packet, in grant order, the crossbar sends one status on
``txs_*``. It may come at any time after the grant, and at most 6 cycles after
the packet's last beat. Only the packet's last lane waits for it.

The grant-to-refill loop that sizes the descriptor queues is six cycles from a
grant at the port's output register to a new descriptor on the same VL being
eligible: the grant and the credit leave together, the crossbar answers a
credit with a descriptor in the next cycle, the descriptor passes the top's
and the partition's input registers, and is written into its queue. A
back-to-back stream of 26-byte packets on one VL needs 0.855 grants a cycle,
so ``TXQ_DEPTH`` must be at least 0.855 times 6 = 5.1, and 8 are provided.

Transmit arbitration
~~~~~~~~~~~~~~~~~~~~

A VL is eligible when its queue holds a descriptor whose packet fits its
credit (see Credit protocol). In each cycle the port grants:

1. the oldest VL15 descriptor, if there is one, with no credit check;
2. otherwise a high-priority grant, if an entry of the high table is a
   candidate and the high-priority limit is not reached or no low-table
   candidate exists;
3. otherwise a low-priority grant, if an entry of the low table is a
   candidate.

An entry is a candidate when its weight is not zero and its VL is eligible.
Each table has a current entry and its remaining weight. The grant goes to the
first candidate at or after the current entry, in circular order. If that is
not the current entry, it becomes current with its full weight. The granted
packet's blocks are taken from the remaining weight. After the core reset,
and when the remainder reaches zero or less, no entry holds a remaining
weight: the next grant searches from entry 0, or from the entry after the one
that ran out, and the entry that it grants becomes current with its full
weight.

A table write takes effect at the next grant that reads the entry. A write to
the current entry keeps its remaining weight, and the new weight applies when
the entry next becomes current. A weight of zero still takes the entry out of
the candidates at the next grant.

The high-priority limit counts the blocks granted from the high table while a
low-table candidate exists. When the count reaches ``64 * HIGH_LIMIT`` (units
of 4,096 bytes) the next grant, if a low-table candidate exists, is a
low-priority grant. The count restarts at zero at every low-priority grant.
``HIGH_LIMIT`` 255 means no limit. While ``HIGH_LIMIT`` is 255 high-priority
grants add nothing to the count. ``HIGH_LIMIT`` 0 allows one high-priority
packet.

The grant, the credit charge and the new eligibility of the granted VL take
effect in one cycle, so one VL can be granted in consecutive cycles.

Credit protocol
---------------

Credits count 64-byte blocks, modulo 4,096, for each of VL0 to VL7.

================= ====================================================
Counter           Meaning
================= ====================================================
``FCTBS[v]``      blocks sent on VL ``v`` since reset
``CL[v]``         credit limit, the last FCCL received for VL ``v``
``ABR[v]``        blocks received on VL ``v``, adjusted by received FCTBS
``FREE[v]``       free blocks of VL ``v``'s region
================= ====================================================

A packet of ``b`` blocks may be granted on VL ``v`` only if
``(CL[v] - FCTBS[v] - b) mod 4096 <= 2048``. The grant adds ``b`` to
``FCTBS[v]``. After reset ``FCTBS``, ``CL`` and ``ABR`` are zero, so nothing
is sent until a flow-control packet arrives.

A received flow-control packet for VL ``v`` sets ``CL[v]`` to its FCCL and
``ABR[v]`` to its FCTBS. Each data packet received on VL ``v`` adds its blocks
to ``ABR[v]``. The flow-control packet that the port sends for VL ``v``
carries the blocks of the data packets on VL ``v`` that have started on the
link, and ``FCCL = (ABR[v] + min(FREE[v], 2048)) mod 4096``. The first count
trails ``FCTBS[v]`` by the packets granted but not yet started: a round of
flow-control packets goes out ahead of them, and a far end that took
``FCTBS[v]`` as its ABR would count those packets twice and advertise room
that it does not have.

``FREE[v]`` starts at the region's size, falls by a packet's blocks when they
are reserved, and rises by one for each block freed by the crossbar.

The model checks of this protocol, the same-cycle outcomes and the cases that
came from them are in the chapter on the credit protocol.

Buffer interface between the port and the top
---------------------------------------------

These ports join ``ll_port`` to the top's ``rbuf``. They carry no ``<p>``
index and are timed as ``CORE_CLK`` data.

========================= === ===== ============================================
Partition port            Dir Width Meaning
========================= === ===== ============================================
``buf_wr_valid``          out 2     bank ``b`` is written
``buf_wr_block``          out 16    block written in bank ``b``, bits ``8b+7:8b``
``buf_wr_data``           out 512   word written in bank ``b``, bits ``256b+255:256b``
``buf_wext``              out 90    VL ``v``'s written extent, bits ``10v+9:10v``
``buf_region_first``      out 72    first block of region ``v``, bits ``8v+7:8v``
``buf_region_blocks``     out 81    blocks in region ``v``, bits ``9v+8:9v``
``buf_region_load``       out 9     region ``v`` was written: restart its pointers
``buf_desc_valid``        out 1     a descriptor (as ``xbar<p>_rxd_*``)
``buf_desc_vl``           out 4
``buf_desc_sl``           out 4
``buf_desc_dlid``         out 16
``buf_desc_pktlen``       out 11
``buf_desc_bank``         out 1
``buf_stat_valid``        out 1     a status (as ``xbar<p>_rxs_*``)
``buf_stat_vl``           out 4
``buf_stat_bad``          out 1
``buf_free_valid``        in  1     one block freed by the crossbar
``buf_free_vl``           in  4     in this VL's region
``xbar_tx_*``             in  many  the transmit ports above, registered once in the top
``xbar_tx_*``             out many  (the outputs likewise)
========================= === ===== ============================================

Region index ``v`` is 0 to 7 for VL0 to VL7 and 8 for VL15. A written extent
is ``{lap, block[7:0], word}``: the position after the last word written or
skipped, with a lap bit that toggles each time the position wraps from the
region's last block to its first. The top reads VL ``v`` at its own read
position and may read a word when the two positions differ. The extent
changes in the same cycle as the write that it reflects. After a packet's last
word it stands at word 0 of the next block, so the unused half of a packet's
last block counts as skipped.

The port writes each stored word to the bank opposite the last word that it
wrote, on any VL. A packet's word ``w`` therefore goes to bank
``w[0] XOR s``, where ``s`` is the bank of the packet's first word, sent as
``buf_desc_bank`` and passed to the crossbar as ``rxd_bank``. Two words
written in one cycle are consecutive, so they always go to different banks,
and the write ports are indexed by bank. A block's two words lie at the
block's address in the two banks.

``buf_wr_*`` drive the bank inputs without a register in the top. A crossbar
read goes ahead of a new or held write to the same bank. A new write that
meets a read waits in the bank's one-word holding register, which writes in
the next cycle in which its bank is not read. When a new word for its bank
arrives, the holding register writes first and a read of that bank waits a
cycle, and so does a read of the word that the holding register holds. The
port's write stream can never be
stalled, and one holding word per bank is enough because a bank takes at most
one new word a cycle and a full holding register always drains. The top reads a
word in the cycle after it reaches the bank at the earliest.

Ring
----

The ring is a byte-wide chain on ``RING_CLK``. It enters the top at
``ring_in_*``, passes the top's node and then ``u_port0`` to ``u_port7``, and
leaves at ``ring_out_*``. Every node delays it by one cycle.

=================== === ===== ===============================================
Top port            Dir Width Meaning
=================== === ===== ===============================================
``ring_in_data``    in  8     ring byte
``ring_in_frame``   in  1     this byte is byte 0 of a frame
``ring_out_data``   out 8     ring byte
``ring_out_frame``  out 1     this byte is byte 0 of a frame
=================== === ===== ===============================================

A frame is 8 consecutive bytes:

==== ============================================================
Byte Contents
==== ============================================================
0    ``cmd[1:0]`` (bits 7:6), two zero bits, ``hop[3:0]``
1, 2 register address, big-endian
3..6 data, big-endian (byte 3 holds bits 31:24)
7    status: bit 0 done, bit 1 busy, other bits zero
==== ============================================================

``cmd`` is 0 for an empty frame, 1 for a write, 2 for a read request and 3
for a read fetch. A node that receives a frame with ``hop`` 0 is its target,
and forwards the frame with ``hop`` 15. A node that receives ``hop`` 1 to 14
forwards ``hop - 1``, and one that receives 15 forwards it unchanged. So
``hop`` 0 addresses the top and ``hop`` ``p + 1`` addresses port ``p``.

The target handles the frame as follows. Each access moves between
``RING_CLK`` and ``CORE_CLK`` by a request and acknowledge handshake and
completes a few cycles after the frame has passed. A write reaches its
register within four ``RING_CLK`` cycles after its target sends the status
byte, so a write to port 5, 6 or 7 can take effect up to one, two or three
cycles after its frame returns.

* A write or a read request is taken if the node has no access in progress and
  its core logic is out of reset. The node then sets status bit 0. Otherwise
  it sets bit 1 and does nothing.
* A read fetch returns the data of the last completed read request in bytes 3
  to 6 and sets bit 0. If that read is still in progress, or no read was
  taken since the ring reset, it sets bit 1 and leaves the data bytes.
* An empty frame (``cmd`` 0) is forwarded by its target with ``hop`` 15 and
  its other bytes unchanged.

Frames that arrive with a status bit set are handled the same way. The target
of a write, read request or read fetch writes the status byte afresh, as 0x01
(done) or 0x02 (busy). An access taken just before a core reset stays pending
and completes after the reset ends. A read taken before a core reset returns,
at its fetch, the register's value from before the reset or, if the reset
stopped it, from after it. A stopped access completes only after the
release, so a fetch that passes its node while ``CORE_RST_N`` is still low
and comes back done returns the value from before the reset. A ring master
therefore writes with one
frame, reads with a request and then a fetch, and repeats a frame that comes
back busy. Frames may follow each other with no gap. A node changes no byte
but ``hop`` of a frame for which it is not the target. Bytes outside a frame
pass every node unchanged.

Registers
~~~~~~~~~

Unlisted addresses, and bits outside a register's fields, read as zero and
ignore writes. Counters are 16 bits, stop at 0xFFFF, and take the written
value on a write. A ring write and a hardware update of the same counter or
status in one core cycle leave the written value: the hardware update of that
cycle is lost.

Top node (``hop`` 0):

======== ========= ====== ========== ==========================================
Address  Name      Access Reset      Contents
======== ========= ====== ========== ==========================================
0x0000   ID        RO     0x53544C4C fixed identification
0x0001   SCRATCH   RW     0          32 bits for the ring master's own use
======== ========= ====== ========== ==========================================

Port node (``hop`` ``p + 1``):

=============== ================ ====== ============ =================================================
Address         Name             Access Reset        Contents
=============== ================ ====== ============ =================================================
0x0001          FC_INTERVAL      RW     2048         [15:0] core cycles between flow-control rounds, 0 stops them
0x0002          HIGH_LIMIT       RW     255          [7:0] high-priority limit in 4,096-byte units
0x0003          SL2VL_LOW        RW     0x76543210   VL of SL ``s`` in bits ``4s+3:4s``, SL0 to SL7
0x0004          SL2VL_HIGH       RW     0xF6543210   the same for SL8 to SL15
0x0010 + v      REGION[v]        RW     see below    [24:16] blocks, [7:0] first block; ``v`` 8 is VL15
0x0020 + v      TX_CREDIT[v]     RO     0            [27:16] ``CL[v]``, [11:0] ``FCTBS[v]``, ``v`` 0 to 7
0x0030 + v      RX_CREDIT[v]     RO     see below    [24:16] ``FREE[v]``, [11:0] ``ABR[v]``, ``v`` 0 to 7
0x0040          CNT_RX_PKTS      RW     0            stored data packets
0x0041          CNT_VCRC_ERR     RW     0            stored packets with a VCRC error
0x0042          CNT_ICRC_ERR     RW     0            stored packets with an ICRC error
0x0043          CNT_BAD_END      RW     0            stored packets with a bad end delimiter
0x0044          CNT_LENGTH_ERR   RW     0            packets cut, over- or under-length
0x0045          CNT_DROP_VL      RW     0            packets dropped for their VL or length
0x0046          CNT_DROP_FULL    RW     0            packets dropped for lack of room
0x0047          CNT_LINK_ERR     RW     0            link packets discarded
0x0048          CNT_TX_PKTS      RW     0            data packets sent
0x0100 + i      HIGH_TABLE[i]    RW     0            [11:8] VL, [7:0] weight in 64-byte blocks
0x0200 + i      LOW_TABLE[i]     RW     see below    the same for the low table
=============== ================ ====== ============ =================================================

After reset region ``v`` of VL0 to VL7 starts at block ``28v`` with 28 blocks,
and VL15's starts at block 224 with 32 blocks. ``RX_CREDIT`` then reads the
region sizes in ``FREE``. Low-table entry ``i`` for ``i`` 0 to 7 is VL ``i``
with weight 16, and every other entry is empty (weight 0).

A region must hold the longest packet that the far end sends on its VL, or
that VL never gets credit for it, and the packets behind it on that VL wait
with it. The reset layout's 28 blocks hold packets of up to 1,790 bytes
(``PktLen`` 447), and a 4,226-byte packet needs 67 blocks.

A region write restarts that VL's write and read positions at the region's
first block and sets ``FREE`` to its size. It must be made only while the VL
holds no packet and receives none. Regions must not overlap. Neither rule is
checked by the hardware. A region may run past block 255 and continues at
block 0. Table writes take effect as Transmit arbitration states. ``SL2VL``
changes reach ``xbar<p>_sl2vl`` two core cycles after the write.

Clocks, resets and test
-----------------------

================ =============== =========== ====== =========================================
Top port         Partition       Period      Kind   Notes
================ =============== =========== ====== =========================================
``CORE_CLK``     ``CORE_CLK``    0.88888 ns  clock  shared with crossbar and PCS
``RX_CLK<p>``    ``RX_CLK``      1.28 ns     clock  from PCS ``p``, asynchronous to all
``RING_CLK``     ``RING_CLK``    10 ns       clock  asynchronous
``SCAN_CLK``     none            10 ns       clock  shift only
``CORE_RST_N``   ``core_rst_n``  see below   reset  asynchronous at the top
``RX_RST_N<p>``  ``RX_RST_N``    see below   reset  asynchronous
``RING_RST_N``   ``ring_rst_n``  see below   reset  asynchronous at the top
``scan_mode``    none            static      test   selects SCAN_CLK at every clock root
``scan_en``      ``scan_en``     static      test   scan shift enable, clock-gate test enable
``scan_in``      ``scan_in``     64 / 50     test   chain inputs (top / partition bits)
``scan_out``     ``scan_out``    64 / 50     test   chain outputs (top / partition bits)
================ =============== =========== ====== =========================================

Every reset is synchronous at the registers that it clears. The top synchronizes
``CORE_RST_N`` once and sends it to its own logic and to every partition's
``core_rst_n`` through the same number of register stages, so that all
CORE_CLK logic leaves reset in the same cycle. ``RING_RST_N`` is handled the
same way on ``RING_CLK``. Each partition synchronizes its own ``RX_RST_N``.

Each reset must be held low for at least 100 ns. That covers the slowest
clock that it must reach (RING_CLK, 10 ns, through a two-stage synchronizer
and the distribution stages) and the handshakes that it must clear.

=============== ========================================================================================
Reset           Effect
=============== ========================================================================================
``CORE_RST_N``  Clears all core logic of every port and the top, and every ring register. The receive
                FIFOs discard beats, the buffers' contents become invalid and every credit counter
                restarts. Crossbar outputs are idle, ``rd_ready`` is low and no credit is returned.
                ``pcs_tx_valid`` is low. Ring accesses to any node come back busy. After the release,
                lanes are discarded until the next start mask, as after a protocol error.
``RX_RST_N<p>`` Clears port ``p``'s RX_CLK logic. Both sides of its receive FIFO hold their pointers at
                zero until both have seen both resets released, and beats are discarded. A packet that
                was being stored is closed with bad status and counted in ``CNT_LENGTH_ERR``, so no
                reader waits on it. After the release, lanes are discarded until the next start mask,
                as after a protocol error. Other ports and port ``p``'s transmit path carry on.
``RING_RST_N``  Clears the ring path and the ring side of every node's handshake. Frames on the ring are
                lost, and so is a frame that comes back after the pin falls, even with status done,
                because its access may have been dropped. An access in progress completes or is
                abandoned, and core logic is not reset. A read fetch after the release comes back busy
                until a new read request completes.
=============== ========================================================================================

No port takes a transfer while the logic behind it is in reset. A reset's
release reaches the logic through its synchronizer and the distribution
stages, so a port works normally from the seventh rising edge of its clock
after the reset pin rises: CORE_CLK for ``CORE_RST_N`` at the crossbar and PCS
ports, RX_CLK<p> for ``RX_RST_N<p>`` at the PCS receive port, and RING_CLK
for ``RING_RST_N`` at the ring. A transfer offered before then may be
ignored, and the crossbar must not spend a credit on it.

In the ``shift`` mode (``scan_mode`` 1, ``scan_en`` 1) every clock root
carries ``SCAN_CLK``, and the chains shift. The RTL declares the scan ports,
ties the partition's ``scan_out`` low and connects the chains through the
levels. Chains are stitched after placement.

A chain holds the flops of one clock domain. Partition chains 0 to 46 hold
CORE_CLK flops, 47 and 48 RX_CLK flops and 49 RING_CLK flops. Top chains 0
to 46 run from ``scan_in[k]`` through the top's own CORE_CLK flops and chain
``k`` of ``u_port0`` to ``u_port7`` to ``scan_out[k]``. Top chains 47 to 62
are the receive chains: chain ``47 + 2p + j`` enters ``u_port<p>`` at its
chain ``47 + j`` and leaves it for ``scan_out``. Top chain 63 is the ring
chain, through the top's RING_CLK flops and chain 49 of every partition. A
lockup latch ends a chain's part on each clock tree, so data crosses between
trees half a cycle later. No chain holds more than 2,500 flops.

Every ``scan_in`` pin lies on the top's west edge. Each ``scan_out`` pin lies
beside the partition that drives it, because the lockup latch at the chain's
end passes the last bit half a scan period late. The chains that end in
``u_port7`` leave on the east edge, and the receive chains of ``u_port0`` to
``u_port6`` leave on the south edge, in the channel east of their partition.

Requests that can meet
----------------------

=================================================== ===========================================================
Case                                                Outcome
=================================================== ===========================================================
A buffer write and a crossbar read on one bank       The read goes first. The write waits in a holding register until a
                                                     cycle without a read of its bank, or until the next write to that
                                                     bank, which then takes the bank from a read.
A crossbar read of a word in the holding register    The holding register writes first. The read follows a cycle later.
Two words for one bank in one cycle                  Cannot happen: consecutive words alternate banks.
Three words completed by one beat                    Queued ahead of the two write ports, in wire order.
Two packets ending in one beat                       Both checked. Their statuses leave in wire order.
A ring write and a hardware update of one counter    The written value stays. The update of that cycle is lost.
A credit update from a flow-control packet and a     Both take effect: ``CL`` takes the new value and ``FCTBS``
charge on the same VL in one cycle                   rises by the charge. The grant was checked against the old
                                                     ``CL``.
A freed block and a reservation on the same VL       Both take effect on ``FREE``.
An ABR resync and a received packet on the same VL   Wire order: the packet that came after the flow-control
                                                     packet is added to the new ABR.
A table write with descriptors queued                Queued descriptors keep their VL. The write takes effect as
                                                     Transmit arbitration states.
An ``sl2vl`` change with descriptors in flight       Those descriptors keep the VL that the crossbar gave.
Read requests on two VLs in consecutive cycles       Served in request order.
=================================================== ===========================================================
