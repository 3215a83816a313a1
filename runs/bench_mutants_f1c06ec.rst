Surviving mutants of the f1c06ec draw
=====================================

CI's mutant check at commit f1c06ec drew 30 mutants over all modules and 20
in control logic. The bench caught 26 and 17. Seven survived: 16, 19, 26 and
29 of the first draw, and 97, 99 and 105 of the control draw. One of them
(29) changes what the ring returns and is now caught by the resets run. The
other six change nothing at the top's pins, as shown below, so no check at
the pins can catch them. The RTL is unchanged.

Method
------

The mutant bench was rebuilt outside the repository from the check's cached
mutant netlist (the design at f1c06ec with every mutant behind
``+signoff_mutant=N``) and this branch's testbench, the way the check builds
it. A monitor bound to ``stadel_ll`` for this comparison only (not committed)
folded all 195 top outputs (5,665 bits, ``scan_out``, ``ring_out_*``, every
``pcs<p>_tx_*`` and ``xbar<p>_*`` output) into a 64-bit hash at every
falling CORE_CLK edge and printed it every 2,000 cycles and at the end. Each
of the ten runs was made with no mutant and with each survivor, with the
seed of the check's own runs (``+verilator+seed+1 +verilator+rand+reset+1``).
The monitor was seen to tell a change apart: mutant 2 (caught) ends the
latency run with a different hash after 3,181 cycles against 1,480.

======== ============================================ ===============================
Mutant   Change                                       Outputs, ten runs, against none
======== ============================================ ===============================
16       PktLen bit 0 inverted into ``blocks_of``,    identical in all ten
         port 7 lane decode
19       test enable of ``u_rbuf5`` bank 1's clock    identical in all ten
         gate held at 1
26       reset value of ``desc_vl`` 8 in place of 0,  identical in all ten
         port 3 transmit queue
29       port 4 ring node loads its read word in      identical in nine, resets run
         every idle cycle, not in the access cycle    fails
97       ``spare_pending``'s next state for a ready   identical in all ten
         PCS held at 0, port 7 packer
99       ``open_stored`` ignores ``word1_valid``,     identical in all ten
         port 1 aligner
105      ``open_last_block`` loads in every cycle,    identical in all ten
         port 1 aligner
======== ============================================ ===============================

The same comparison on the bench of commit 421bd3b, before the change, gave
identical hashes for all seven survivors in all ten runs, mutant 29 included.

Mutant 29, caught
-----------------

The mutation turns ``core_state == CORE_ACCESS`` into a test for
``CORE_IDLE``, so port 4's node copies the register into its read word in
every idle cycle while the last access was a read. The ring side takes the
word two RING_CLK cycles after the acknowledge, so a normal read returns the
register a little later, which the interface leaves open. Across a core
reset it differs: if the reset reaches the core after the access but before
the ring side takes the word, the mutant returns the register's reset value,
although the read had completed before the reset. The bench read a register
across a core reset only at port 7 and the top, and accepted either value.

The resets run now reads HIGH_LIMIT (written 7, reset value 255) across a
core reset at every port, with the reset falling three RING_CLK cycles after
the request's position 7 at ports 0 to 6 (the first, third and fifth at port
7 as before), and held for 200 ns. A second fetch goes out behind the
request and passes its node before the release. The interface chapter's
Ring section now states what follows from its rule: a stopped access
completes only after the release, so a fetch answered done while CORE_RST_N
is still low returns the value from before the reset. On the mutant::

    [23004.084 ns] BENCH ERROR: port 4 HIGH_LIMIT fetched as 0x000000ff while CORE_RST_N
      was low, 3 RING_CLK cycles after its request's position 7, expected 0x00000007
      from before the reset
    BENCH FAIL

On the RTL ten of the thirteen early fetches come back done, all with 7, and
the run fails if fewer than eight do. The switch
``+break=read_answer_in_reset`` makes the run fail once, at port 7's round
at the third edge.

Mutants that the pins cannot show
---------------------------------

**16.** ``blocks_of`` rounds ``4 * PktLen + 2`` bytes up to 64-byte blocks.
PktLen values ``2k`` and ``2k + 1`` give ``8k + 2`` and ``8k + 6`` bytes, and
no multiple of 64 (nor the 13-bit wrap at 8,192) lies between them, so bit 0
of PktLen never changes the result. A SAT proof of
``blocks_of(p) == blocks_of(p ^ 1)`` over all 2,048 values passed, and an
enumeration gave the same.

**19.** With its test enable at 1 the bank clock of ``u_rbuf5`` bank 1 runs
in every cycle. In a cycle without ``chip_enable`` the SRAM does nothing
(the bench's model drives its read data unknown), and ``xbar<p>_rdata``
takes a bank's read data only in the cycle after that bank was read, with
every other bank masked to zero. The only effect is power.

**26.** ``desc_vl`` is reset with ``desc_valid``, every use of it is gated
by ``desc_valid`` (queue select, discard and the discard credit), and both
load from the crossbar inputs in the first cycle after the reset. The reset
value is never read.

**97.** ``spare_takes_new`` for a ready PCS needs a valid stage entry that
does not move, but a stage that takes a new beat is never pending, and an
entry that is not pending moves when the PCS is ready. A spare entry is
valid only beside a stage entry that is valid and not pending, so with the
PCS ready the stage takes the spare and clears its pending flag. The next
state that the mutant forces to 0 is therefore 0 in every reachable state. A
k-induction proof of this on ``tx_pack`` alone, with every input free,
passed at depth 4 with the two supporting invariants, and the same harness
with the other next state (``spare_pending_next[0]``) fails at step 4.

**99 and 105.** The aligner reads ``open_stored`` and ``open_last_block``
only through its context registers, and only for a continuing word
(``word0_first`` low). Mutant 99 differs only after a beat whose carried
packet ends with a second word, and mutant 105 only after a cycle with no
word and ``word0_first`` high. Three properties of ``rx_lanes`` then close
the case: ``word1_valid`` comes only with ``word0_valid``; the first word
after a beat with ``word1_valid`` has ``word0_first`` high; and after a
cycle with no word and ``word0_first`` high, ``word0_first`` stays high. An
IC3 model check (ABC's PDR) proved all three on ``rx_lanes`` with every
input free, under the core reset held for four cycles and the FIFO's own
rule that its masks are zero in a cycle without a beat, and with the data
registers' clock gates opened, which only widens the inputs. Each of two
weakened properties fails with a trace within eight steps, so the checked
cases are reachable.

The proof harnesses and the output monitor were kept outside the
repository, as probes.

Results
-------

``make sim TB_THREADS=4`` at this branch, with the load average at 8 to 10:

=============== ========== ============ ===========
Run             Verdict    Time         Simulated
=============== ========== ============ ===========
workload        pass       5.7 s        15.5 us
latency         pass       0.3 s        1.3 us
streams         pass       3.2 s        10.5 us
bank_balance    pass       2.6 s        9.7 us
errors          pass       4.6 s        16.3 us
credit          pass       5.9 s        18.2 us
arbitration     pass       10.1 s       24.7 us
ring            pass       6.1 s        21.4 us
resets          pass       12.0 s       29.5 us
credit_protocol pass       2.1 s        6.6 us
all             pass       52.7 s       153.7 us
=============== ========== ============ ===========

Commit 421bd3b took 45.3 s under a load average of 6 to 10, with the resets
run at 7.9 s and 24.6 us. The simulated time grew by 4.9 us (3%), all of it
in the resets run. Neither figure meets the 40 s that the sign-off command
allows, because of the load; neither was timed on a quiet machine.

What stays open
---------------

No mutant run of CI or of the sign-off command was made on this branch, so
the check's own verdict on the six unreachable survivors is not known. It
will list them again unless its proofs finish on the whole design. Mutant 29
is caught only through the read across a core reset; the same change in a
node of the top (``ring_hub``) was not tried. The early fetch at port 7's
first edge and the top's at the first and third edges come back busy, so
those rounds check nothing new. The proofs of 97, 99 and 105 are of single
modules (with the aligner's use of the properties argued, not proved), and
the comparison covers the ten runs with one seed.
