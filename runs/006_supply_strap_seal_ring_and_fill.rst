Supply strap spacing, seal ring and front-end fill
==================================================

The layout of run 004 was taken through the kit's DRC deck with its density
rules (sign-off's drc check, extra rules included), and what it found was
mended in the scripts.

Supply strap
------------

The router's one marker of run 002 was a TopMetal1 spacing between VDD and
VSS at (1864.7, 1913.4), 0.32 um wide over the height of the core ring.
The strap from the inner VSS ring to the north VSS pad is narrowed to the
widest gap between VDD wires that overlap it, and the VDD stripe beside it
ended 0.32 um short of the strap without overlapping it. Wires within the
2 um spacing of the strap now count as well, so the strap is 62.32 um wide
instead of 64. The router ends with no marker::

  [INFO FLW-0503] u_pad_vss_n: TopMetal1 strap to the north ring, 62.32 um wide
  [INFO DRT-0199]   Number of violations = 0.

Seal ring
---------

The kit's seal ring generator lays its width along y. Given the die's width
as width, it drew a ring of 2284 x 2900 um over a die of 2900 x 2284 um,
across the east pads and 616 um beyond the top edge. The make include now
passes the die's height as width. The ring's inner edge also bounds the
fill below.

Fill
----

The platform's metal fill adds no Activ or GatPoly, and the kit's density
rules failed on GatPoly and Metal1 with only Activ squares added. A KLayout
script now draws three fills as plain shapes in the top cell of the
streamed GDS, inside the seal ring:

* Activ squares of 3.4 um on a 5.0 um grid, 1.5 um clear of every cell
  outline, in the pad ring, the macro halos and the channels;
* a GatPoly square over each, 0.2 um larger on every side, which the
  filler rules allow (GatPoly filler end cap over Activ filler);
* Metal1 squares of 1.0 um on a 1.42 um grid, 0.42 um from all Metal1,
  which fall mostly over filler cells between the rails.

Activ and GatPoly stay out of every cell, so no device layer lies over a
cell. The script takes about 5 minutes at this size.

.. list-table:: Global densities (kit limits in brackets)
   :header-rows: 1

   * - layer
     - platform fill only
     - Activ squares, GatPoly bars
     - this run
   * - Activ (35 to 55%)
     - 31.3%
     - 38.0%
     - 38.0%
   * - GatPoly (at least 15%)
     - 9.9%
     - 11.3%
     - 18.2%
   * - Metal1 (35 to 60%)
     - 29.7%
     - 29.7%
     - 40.7%
   * - Metal2 (35 to 60%)
     - 22.0%
     - 22.0%
     - 22.0%

With this fill the kit's density deck passes every Activ, GatPoly and
Metal1 rule, globally and in every 800 um window. It still fails on
Metal2 to Metal4, which only the platform's metal fill covers:

.. list-table:: Density markers left (kit's density deck, 36 minutes at 4 threads)
   :header-rows: 1

   * - rule
     - markers
     - worst figure (limit)
   * - M2.j, global Metal2
     - 1
     - 22.0% (35%)
   * - M2Fil.h, Metal2 in 800 um windows
     - 19
     - 16.7% (25%)
   * - M3Fil.h
     - 3
     - 21.3% (25%)
   * - M4Fil.h
     - 2
     - 24.1% (25%)

Metal2 carries few signal wires, since the router's Metal2 capacity is cut
by 0.65, and the gaps between its wires are narrower than the 1.84 um that
a 1 um fill square needs with its 0.42 um spacing. A Metal2 fill in the
same manner found room for about 0.05 mm2, less than 1% of the die.

DRC
---

Sign-off's drc check on the layout of run 004 (before the fill above, the
macro gap and the strap fingers) reported:

.. list-table:: Kit DRC deck, markers by rule
   :header-rows: 1

   * - rule
     - markers
     - cause
     - now
   * - M2.b (Metal2 space)
     - 1,288
     - the coefficient tables abutted back to back, and both draw Metal2
       within 0.025 um of the shared edge
     - tables 2 um apart; Metal2 tables of the deck clean with 1 um
   * - NW.b1 (PWell between NWells)
     - 258
     - the same edge, where both tables draw NWell up to their outline
     - tables 2 um apart, 1.8 um needed; not rerun
   * - Slt.c.TM1, Slt.c.TM2 (slit needed)
     - 2, 4
     - pad straps of 32 to 64 um, wider than the 30 um that needs no slit
     - straps split into fingers of 28 um at most, 3 um apart; a check of
       the rule's own sizing finds none on TopMetal1 and two on TopMetal2,
       at the west and east VSS straps, where the ring's own 13.3 um pad
       connection bridges the gap between the fingers
   * - GFil.g, M1.j, M1Fil.h
     - 1, 1, 3
     - no GatPoly or Metal1 fill
     - pass (above)
   * - M2.j, M2Fil.h, M3Fil.h, M4Fil.h
     - 1, 19, 3, 2
     - see above
     - open
   * - Pad.fR_M2 to Pad.fR_TM2
     - 831
     - the kit's bond pad against its I/O cell
     - noted by sign-off, not counted

The front-end tables and three of the six extra rule sets reported no
marker. Two extra rule sets had not finished after 110 minutes beside other
runs. The coefficient tables now stand 2 um apart instead of abutting,
which moves lane 0's table 2 um north; the floorplan check allows 5 um.

What is not checked
-------------------

The full deck was not rerun after the last three changes; only the
Metal1 and Metal2 to Metal5 tables ran on the layout with the tables 1 um
apart, and the NWell spacing at the 2 um gap rests on the macro's NWell
reaching its outline. LVS was not run. The fill adds about 5 minutes to
the GDS step. Metal2 to Metal4 density needs a denser Metal2 fill or more signal wire on
Metal2, which the routing layer adjustments decide.
