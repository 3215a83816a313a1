Seven defects mended and both levels laid out again
===================================================

Why
---

Seven defects found in simulation were mended in the RTL, each with a
testbench case that fails before its commit and passes after it (the table
in the README's RTL freeze section). Five of them change the partition
(``tx_pack``, ``tx_data``, ``fc_gen``, ``rx_lanes``, ``ring_node``) and
three the top (``rbuf``, ``ring_hub``), so both levels were laid out again
from synthesis. The top's hand-off views (abstract and one timing view per
corner) are now built too.

Partition
---------

The partition's layout of commit f1c06ec (run ``ll_port_defects``) reached
GDS and its views in about four minutes on eight threads. The sign-off
command's whole run of it (run ``ll_port_signoff_f1c06ec``, excerpt in
``runs/signoff/``) gives SIGNOFF PASS with ``--record``:

====================================== ================= =================
Figure                                 ll_port_signoff   ll_port_signoff
                                       _952b1cb          _f1c06ec
====================================== ================= =================
Setup slack, every mode and corner     +0.6 ps           +13.8 ps
Hold slack, every mode and corner      +9.6 ps           +6.1 ps
Synthesized / placed cells             55,506 / 71,079   55,357 / 70,650
Power (workload, TT)                   26.5 mW           26.6 mW
Static IR drop                         0.39%             0.34%
Mutants caught, all / control          28 of 30 / 100%   28 of 30 / 100%
====================================== ================= =================

Its bench, gatesim and mutants checks ran on the whole chip's RTL of
f1c06ec, before the two later changes to ``rbuf`` below. The partition's own
RTL has not changed since.

Top: a read of a held word
--------------------------

The mend of the receive rate (commit 3d9b776) returned a word that still
sat in its bank's holding register from that register, into the crossbar
read data. Laid out at f1c06ec (run ``stadel_ll_forward``), placement strung
the holding flag's 776 loads in ``u_rbuf6`` on a chain of 286 buffers and
missed setup by 340.5 ps at SS; global routing read -374.2 ps and its repair
gained nothing, so the run was stopped there. The layout before had 86
buffers on the same loads.

::

  u_rbuf6.hold_valid[1]$_DFF_P_/QN  ->  65 buffers in series  ->  _065968_ (AO32x2)
  -> u_rbuf6.g_bank[1].u_bank.u_ram/wd_in[254]   arrival 1099.6 ps, required 811.9 ps

Commit 421bd3b drops the forwarding: a read whose word sits in the holding
register waits while the register writes. The block compare then lay in the
bank's read decode (run ``stadel_ll_defects``). Placement met timing again
(+2.6 ps), but the repair on sign-off parasitics swapped 15,800 hold
buffers to SLVT in its first round, and the top reached 29.69% SLVT against
25%. Commit 69959c8 registers the drain, so that the compare feeds only the
read's go (run ``stadel_ll_drain``).

========================================== ===================== =====================
Figure                                     stadel_ll_defects     stadel_ll_drain
                                           (421bd3b)             (69959c8)
========================================== ===================== =====================
Placement, worst setup (flow)              +2.6 ps               -93.0 ps
Global route, worst setup before / after   -233.1 / -56.3 ps     -231.0 / -51.1 ps
repair
First repair round on sign-off             -143.4 ps (2,714) to  -118.4 ps (4,350) to
parasitics, start to end (estimated)       -16.8 ps (11)         -51.0 ps (4,348)
Second round                               -97.4 ps (1,975) to   -127.3 ps (4,696) to
                                           -19.6 ps (9)          -34.1 ps (22)
SLVT share of cells                        29.69%                13.25%
Hold buffers, share of cell area           25.79%                23.09%
CORE_CLK insertion                         721.2 ps              722.6 ps
CORE_CLK skew, unscheduled flops           90.5 ps               85.5 ps
Bank clocks against -40 ps                 44.4 ps off           67.0 ps off
Capture group against -50 ps               17.0 ps off           12.1 ps off
Flat func setup at SS                      -40.8 ps (2,861)      -77.8 ps (5,571)
Flat func hold at FF                       +8.1 ps               -28.0 ps (1,131)
Flat shift hold, SS / FF                   +21.5 / +7.0 ps       +16.7 / +5.3 ps
Sign-off func setup at SS                  -18.3 ps (14)         -34.6 ps (25)
Sign-off func hold at FF                   +0.9 ps               not reached
========================================== ===================== =====================

The figures in brackets are failing endpoints. The layout tool's repair
stops where it judges that further steps gain less than they cost, and it
reads the crossbar outputs about 104 ps tighter than sign-off
(``tools/README.rst``), so its rounds end at different places on the two
netlists. The drain's sign-off timing (stopped after its SS session)
missed setup at SS on the crossbar read requests (``u_rbuf2.request_last``
-34.6 ps) and on ``pcs3_tx_ready``, and its flat hold at FF failed, so commit
a6b2a5c takes it back and the layout of run ``stadel_ll_defects`` stands.

Sign-off of the current top
---------------------------

The command's slack and electrical checks on the layout of run
``stadel_ll_defects`` (run ``stadel_ll_slack_421bd3b``, 80 minutes, excerpt
in ``runs/signoff/``):

::

  FAIL   slack        35 of 37 items passed
         fail setup/func/SS: -0.018304 ns (at least 0), xbar4_txb_data[251] to port_txb_data[1275]$_DFF_P_/D; 14 of 22655 endpoints miss, by 0.08959 ns in all
  FAIL   electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_ring_clock_mux.u_mux/B2 0.4168 ns (at most 0.32), u_ring_clock_mux.u_mux/A2 0.3726 ns (at most 0.32)

Every hold check passes in both modes (func FF +0.9 ps, shift FF +6.9 ps)
and every output budget passes (+30.2 ps at SS), which clears the output
row of the layout before. The slew misses lie on the RING_CLK root mux's
select pins, which the buffered ``scan_mode`` net and the select inverter
drive from 376 um away; both are held by case analysis in every mode. An
ECO that buffers them beside the mux was not made in this session.

The project's netlist checks (``make netlist-checks``) pass on the final
netlists of runs ``ll_port_defects`` and ``stadel_ll_defects``: the scan
shift simulation through all 50 chains of the partition and all 64 of the
top (longest 2,147 flops), and the four-state reset simulation of each.

What was not run
----------------

The top's other layout checks were not run to an end on either layout. A
run of lvs, ir and power alone on the layout of run ``stadel_ll_defects``
(run ``stadel_ll_rest_421bd3b``, two jobs, nothing else on the machine) was
killed by the kernel after 31 minutes, when the sign-off command's own
process reached 49 GB of the machine's 47 GB, with no check finished:

::

  Out of memory: Killed process 21451 (python3) total-vm:50565728kB, anon-rss:48949032kB

Macros, corners, parasitics, grid, placement, drc and the routing check
were not started on these layouts.
