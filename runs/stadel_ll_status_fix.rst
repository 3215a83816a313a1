Status fix, shift-mode paths and the top's first whole sign-off run
===================================================================

These runs rebuilt both levels from a clean folder on a new machine, mended
what the project's checks and the sign-off command found, and ran the
sign-off command's whole run on the top for the first time. You can repeat
the final layouts with ``make final-port views-port final-top`` at commit
ec95712 (about 3 minutes for the partition and 13 for the top on four
threads), and the checks with ``make checks-top netlist-checks``.

Shift mode at the partitions' pins
----------------------------------

The top timed the partitions' functional inputs in shift mode as if they
were captured, because a partition's timing view cannot tell a D path from a
scan path. Shift hold at the partitions' ``core_rst_n`` and ``pcs_tx_ready``
read -209 ps at SS and -83 ps at FF, and the top padded them::

    core_reset[0]$_DFF_P_ -> u_port0/core_rst_n (captured on RING_CLK's pin)
    -209.2   slack (VIOLATED)

Every flop of a partition is a scan flop, so in shift mode these inputs are
never captured. The shift mode's false path now ends at the partitions'
functional inputs too, and the scan shift simulation drives every
functional input with a new random value in each cycle, which is the check
behind both shift-mode false paths. Its new bad case, scan_en low for one
cycle, fails all 50 partition chains. The top's CTS-stage hold buffers fell
from 24,551 to 17,140.

The receive status's bad bit
----------------------------

The four-state reset simulation of the partition's netlist failed::

    xcheck: buf_stat_bad unknown in 1024 of 1024 core cycles
    XCHECK FAIL

The bit was reset, but loaded the head of the status queue, whose entries
have no reset, in every cycle. Commit f1d3402 clears it in every cycle
without a status. Both levels' four-state runs and scan shift runs now pass.

Shift-mode hold on extracted routes
-----------------------------------

The partition's first whole sign-off run after the fix failed shift hold by
6.8 ps at FF on one scan path (``u_rx_lanes.crc_lane[4]`` to the SI pin of
``u_rx_lanes.lane_data[99]``), since shift mode was last repaired on global
routes. The partition's route stage now repairs shift mode on the extracted
routes too, and its next whole run passed (``runs/ll_port_signoff.rst``).
At the top the same repair, which sees ten nanoseconds of setup in shift
mode, strung delay cells on the bank write data and lost 324 ps of
functional setup, so it stays off there.

Other fixes
-----------

* A new top placement left one CORE_CLK chain band of synchronizer first
  stages alone (``u_ring_hub.core_data[28]``), and stitching stopped. Such a
  band now trades a flop with the nearest band that can spare one.
* The router leaves one loop of redundant wire on a column clock net at M1,
  and rebuilds it in the same place when the net is routed again. The route
  stage now counts loops apart from opens and lists each one.
* The top's crossings had no entries for the ring hub's handshake, the
  resets into the partitions and the chains in functional mode. With the
  entries of commit e2cbf3b the check passes alone (9 of 9 items).

What was tried and dropped
--------------------------

The fast-corner hold miss on ``pcs<p>_tx_ready`` into the partitions is a
squeeze between the two corners. The top times the input from its own
registers' mean arrival, which at FF runs up to 70 ps ahead of the
partition's registers once the 5% derate splits the trees, while the
partition's pin asks 225 ps of setup at SS. A hold budget of -80 ps in the
partition brought the pin's fast hold from 65.1 to -2.0 ps, but the
partition padded the shared path and the pin's slow setup rose to 275 ps;
the top then missed setup on the input by 140 ps at global route. The
budget was taken back (commit 8798eef).

The whole sign-off run
----------------------

The sign-off command's whole run of the top (``signoff run
signoff/stadel_ll.toml -j 3 --record``) started at commit ec95712 at the
same time as the partition's, which passed. The machine's memory killed it
after 132 minutes, inside its routing check, and it wrote no report: its own
process had reached 31 GB while CI shared the machine, and its grid check's
openroad (24 GB) had been killed at 53 minutes while a crossings-only run
shared it. The top's whole run needs the machine to itself. Its console log is excerpted in
``runs/signoff/stadel_ll.txt`` (``runs/signoff/log_excerpt.py``):

=============================== ===============================================
Check                           Result
=============================== ===============================================
lock, size, structure, design   pass
bench, coverage, gatesim        pass
mutants                         pass, 26 of 30 caught, 18 of 20 in control logic
equiv, rtl                      open: the 383 partition chain inputs that the
                                top's stitching rewires (listed with 'tool:')
crossings                       fail: 172 crossings without an entry, listed
                                by commit e2cbf3b, after which the check passes
                                alone (9 of 9 items)
timing (partial)                func setup -68.7 ps at SS, func hold -28.8 ps
                                at TT; the other corners and modes unfinished
grid, routing, power, ir, drc,  not finished (grid's process killed)
lvs, slack, electrical and the
rest
=============================== ===============================================

Results
-------

Figures of the flow's extraction and the project's checks, at SS unless
named.

==================================== ======================== ======================== ========================
Figure (top)                         stadel_ll_routed_gr_hold stadel_ll_shift_false_path stadel_ll_status_fix
==================================== ======================== ======================== ========================
run commit                           e04f351                  59ca912                  ec95712
RTL                                  2a0f62d                  2a0f62d                  f1d3402
CORE_CLK insertion, every sink       621.3 ps                 621.5 ps                 641.9 ps
skew across the hierarchy            97.2 ps                  92.9 ps                  108.6 ps
RING_CLK skew                        not recorded             105.5 ps                 67.3 ps
bank clocks, worst off plan          29.6 ps                  31.3 ps                  32.8 ps
hold buffers, share of cell area     13.20%                   12.48%                   15.85%
flat func setup                      -13.5 ps                 -8.7 ps                  -43.7 ps
flat func hold at FF                 -18.7 ps                 -21.6 ps                 -27.6 ps
flat shift hold at FF                -3.3 ps                  -9.0 ps                  -11.3 ps
==================================== ======================== ======================== ========================

The top is worse after the status fix, though its netlist is the same. The
partition's new views changed the top's timing-driven placement, and the
tree stage's hold repair then padded the crossbar input registers more (it
added 21,602 hold buffers against 17,140). The route stage's repair also strings
small delay cells (HB1) as repeaters on the partitions' bank write data, on
which the flat setup misses at SS lie. A build between the two (run
``stadel_ll_status_fix_first``, commit f1d3402) left one gated branch
51.5 ps late and reached 678.2 ps of insertion, so the top's tree and
repairs move by tens of picoseconds with small changes of their inputs.
Keeping the delay cells out of the repairs of long wires, and a tree stage
that balances gated branches by finer steps than two inverter stages, are
the next work.
