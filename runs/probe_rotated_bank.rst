Rotated bank probe
==================

The floorplan of the Stadel-LL plan (section Floorplan) lays each buffer bank
flat: one ``fakeram7_256x256`` turned a quarter turn, 84 x 33.25 um, with its
pins facing north. The plan makes one such bank, routed clean with every pin
connected and its supply reached by the grid, a gate for the partition outline
(design review finding DR13). This record covers that probe. The gate fails.

Setup
-----

You can rebuild the probe with ``make probe``. It synthesizes ``sram_bank``
(the bank wrapper, no logic besides the macro) and runs the layout scripts in
``flow/probe/`` in order: floorplan, pins, grid, route, picture, check. Every
layout stage writes a database and a DEF to ``build/probe/``. The whole run
takes about ten seconds on four threads.

================  =========================================================
Item              Value
================  =========================================================
Die               100 x 50 um, core 1.08 um in from each edge
Bank              ``u_ram`` at (7.968, 4.022) um, R270, 84 x 33.25 um
Pin edge          north, y = 37.272 um, every signal pin on an M5 and M4 track
Ports             523 signal ports on M5 at the north die edge, each on the
                  track of the bank pin that it meets
Core grid         M1 and M2 rails, M5 straps 0.12 um wide at 2.16 um, M6
                  straps 0.288 um wide at 4.32 um
Bank grid         one M5 strap on each M4 supply stripe (see below)
Signal layers     M2 to M7
================  =========================================================

R270 was chosen because it brings the macro's pin edge (its west side) to the
north. The bank is moved by (-0.032, -0.028) um from its nominal place so that
its pins lie on both the M5 and the M4 tracks. Off the M4 tracks the router
finds no access point at all.

Bank straps
-----------

After the turn the 110 VSS and 109 VDD stripes of the bank (M4, 0.096 um wide)
run north to south, parallel to M5. Each stripe carries one M5 strap, 0.024 um
wide, on the M5 track 0.060 um east of the stripe's west edge. That is the
only track that keeps the M4 enclosure of a V4 via inside the stripe. With the
bank at x = 7.968 um the VSS straps lie at x = 8.028 + 0.768k um and the VDD
straps at x = 8.412 + 0.768k um, so the straps alternate at 0.384 um. Each
strap stops 0.300 um short of the pin edge to leave the pin vias room. It is
joined to its stripe by a V4 via every 0.192 um (37,449 in all) and to every
M6 strap of its net that crosses it by three V5 vias (5,256 in all).

The grid generator cannot build this bank grid itself. It places no via where
an M5 strap runs along an M4 stripe, and it warns once for each of the 219
overlaps::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (7.9680, 4.0980) - (7.9920, 37.2520) on VSS

The grid script therefore blocks M5 over the bank while the core grid is
built, and then draws the bank straps and their vias from the placed bank's
supply pin shapes. The supply check passes after the route::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

The same check was seen to fail on the grid before the bank straps were drawn.
It reported the bank cut off from both nets (PSM-9098).

Routing result
--------------

The router ends with 1,111 violations, every one on M4 at the pin edge. It
stops after four rounds because none of them can be moved::

    Violations left: 523 Short on M4, 392 Metal Spacing on M4, 130 Corner Spacing on M4,
      65 Lef58SpacingEndOfLine on M4, 1 Lef58EolKeepOut on M4.
    [WARNING DRT-9910] 1111 violations are left after 4 rounds; this layout does not close.

=========================================  ==========  ==============================================
Pins on tracks, core M5 straps             Violations  Where
=========================================  ==========  ==============================================
M5 tracks only, straps over the bank       not routed  no access point for any of the 523 pins
M5 and M4 tracks, straps over the bank     1,831       M4 at the pins, M5 and V5 at the core straps
M5 and M4 tracks, straps off the bank      1,111       M4 at the pins only
=========================================  ==========  ==============================================

The checks of the final run are in ``build/probe/check.txt``:

=================  =====
Check              Count
=================  =====
Router violations  1111
Wiring opens       0
Nets without wire  0
Grid faults        0
=================  =====

The wiring check was seen to fail once on a bad input. With the wire of
``read_data[0]`` deleted it reported one open.

Cause
-----

The fault lies in the macro's abstract, not in the grid or the congestion.
Each signal pin is a 24 nm square of M4 on the pin edge, the M4 obstruction
covers the whole macro including the pins, and the supply stripes, which are
wide metal needing 0.072 um of spacing, end 0.024 um from the pins. Upright,
the pins are entered along M4 from outside the macro, which touches neither.
Turned, M4 runs along the pin edge, so a pin can only be reached by a V4 via
from M5. That via's M4 enclosure (46 x 24 nm) spills 11 nm on each side into
the obstruction, and the M4 minimum area (0.002 um2) makes the router extend
the landing to 84 nm along the edge. This gives one short against the macro for
each of the 523 pins, and spacing faults where a landing passes 0.024 um from
the end of a stripe.

Judgement
---------

The flat orientation is not usable with this macro. The banks must stand
upright, as the fallback of DR13 states, and the top's utilization target of
52% is then missed (about 40% expected). A flat bank would need another
abstract, with the pins drawn at least 84 nm long along M4 or as M5 pins, the
obstruction cut back around them, and the stripes pulled back 0.072 um from the
pins. The project does not generate its macros, so that is not open to it.

What failed or went unchecked
-----------------------------

- The gate itself failed. ``make probe`` ends with an error by design while
  the router's violation count is not zero.
- An escape drawn by the script (a short wrong-way M4 stub from each pin to a
  V4 via outside the macro) was not tried. The LEF marks M4 as on-grid in its
  preferred direction only, and the router found no such access itself.
- The upright bank was routed once as a control, with ports on the west edge
  and no power grid. It routed with 0 violations. That run is not part of the
  flow, so its figure cannot be rebuilt with make.
- Timing was not checked. The ports have no delays, and the macro's Liberty is
  typical only, so any figure from it is an estimate.
- Antennas, KLayout DRC and LVS, and static IR drop were not run.

The picture ``doc/images/probe_rotated_bank.png`` is generated by
``flow/probe/picture.tcl`` within ``make probe``. The committed copy was drawn
by this run from ``build/probe/4_route.def``.
