Release 2.4: TopMetal2 space beside wide lines (TM2.bR)
========================================================

The kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider
than 5.0 um where the two run side by side for more than 50.0 um. It is a
recommended rule of the kit's TopMetal2 rule table (5.25 in its DRC
deck). Release 2.4 as built by 6a716d6 broke it 14 times on each
revision, and both release runs of that commit ended in SIGNOFF PASS.

Why sign-off did not show it
----------------------------

Sign-off's drc check runs the kit's deck with the recommended rules on,
and the deck ran TM2.bR on release 2.4's GDS, but reported no pair. The
kit's deck measures the space from TopMetal2 to TopMetal2's own wide part
(the layer sized in by 2.5 um and out again). In that separation check each
line's own copy in the wide part shields the line, so nothing is found. A
KLayout run on two lines in a small test layout shows it: 10 um lines 2 um apart over
100 um give one pair with the plain space check, and none with the
separation check from the layer to its own wide part; the separation check
finds the pair only with shielding off.

Own deck
--------

rules/topmetal2_wide_space.drc takes every pair of TopMetal2 edges under
5.0 um apart over a projection of more than 50.0 um (the plain space check)
and keeps the pairs that touch a part of a line wider than 5.0 um.
signoff/release_2_4.common.toml runs it as an own deck in sign-off's drc
check, whose items then include ``own/topmetal2_wide_space``.

``make topmetal2-rule-case`` (in ``make ci``) draws nine pairs of lines and
passes only if the deck marks exactly the four that break the rule::

  ok    1 marker(s): rings 10 um wide, 2 um apart, 100 um run (breaks TM2.bR)
  ok    1 marker(s): fingers 28 um wide, 3 um apart, 100 um run (breaks TM2.bR)
  ok    1 marker(s): 4 um line 3 um from a 10 um line, 100 um run (breaks TM2.bR)
  ok    1 marker(s): 10 um lines 4.99 um apart, 51 um run (breaks TM2.bR)
  ok    0 marker(s): 4 um lines 3 um apart, 100 um run (keeps TM2.bR)
  ok    0 marker(s): lines of exactly 5.0 um, 3 um apart, 100 um run (keeps TM2.bR)
  ok    0 marker(s): 10 um lines 3 um apart, 50 um run (keeps TM2.bR)
  ok    0 marker(s): 10 um lines 5 um apart, 100 um run (keeps TM2.bR)
  ok    0 marker(s): 10 um lines 3 um apart, offset to a 40 um overlap (keeps TM2.bR)
  9 of 9 pairs marked as expected

With the kit's formulation in the deck's place (``--deck``), the case fails:
the two rings, the two fingers and the 4.99 um pair go unmarked, and only
the narrow line beside the wide one is found (6 of 9, exit 1).

On 6a716d6's GDS, run alone, the deck gives 14 markers on each revision, at
the places of the kit's rule (centre of each marker's box, um):

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - place
     - space
     - lines
   * - (1224.96, 358.72), (1224.96, 1826.12)
     - 2 um
     - the south and north TopMetal2 rings, 10 um wide, over 1,738 um
   * - (1578.83, 1862.81), (1601.16, 1862.81); (1688.83, 322.11),
       (1711.16, 322.11)
     - 3 um
     - the fingers of the north and south VDD pad straps (19.33 um wide),
       over 51.4 um
       beyond the ring
   * - (2114.77, 501.49), (2114.77, 517.82); (335.19, 591.49),
       (327.44, 700.0)
     - 3 um
     - east and west supply pad straps: a finger beside another finger or
       beside the ring's own pad connection
   * - (2120.77, 490.66), (2120.23, 1684.0); (329.19, 580.66),
       (329.73, 684.0)
     - 2 um
     - east and west supply pad straps beside the other net's pad
       connections

Change
------

flow/pdn.tcl puts the two TopMetal2 rings 5 um apart (``-spacings {2.0
5.0}``). flow/pad_straps.tcl keeps 5 um, on both top metals, from the other
net's wires, between a strap's fingers and from the ring's own pad
connections; the fingers stay at 28 um at most.

A first build set 5 um on TopMetal1 too. That moved the outer TopMetal1
ring, the Metal1 rails' ends and their via stacks through Metal2 to Metal5,
and the placement that followed differed: 45,099 instances at other places
(fill and antenna cells included) and 4,932 of other sizes. That layout was
not taken, since the frozen check's exceptions name the tools' instance
names and a new layout has to meet the clock targets anew (README, known
weaknesses). TopMetal1 has no such rule, and its rings stay 2 um apart.

The build of the change (a22aa16) has the same COMPONENTS and NETS sections
in its final DEF as 6a716d6's, byte for byte, for both revisions; only
SPECIALNETS differ. Revision B's ECO rounds again changed no instance, and
its GDS equals revision A's byte for byte. scripts/compare_masks.py, run by
hand on the GDS of revision A from 6a716d6 and from this change::

  3 layers differ:
    layer              GDS    class      XOR area um2  shapes first  shapes second  differences within um
    TopMetal1.drawing  126/0  metal/via  1632.2800     10396         10391          348.38 318.00 2101.54 1867.00
    TopVia2.drawing    133/0  metal/via  1363.9140     137811        137641         300.71 345.35 2149.29 1839.49
    TopMetal2.drawing  134/0  metal/via  22954.2768    2142          2138           296.50 296.50 2153.50 1888.50
  verdict: PASS, metal-only change (3 metal or via layers changed, 20 base layers equal)

The strap fingers are now (flow log, FLW-0503), against release 2.1's
where run 018 gives them:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - pad
     - release 2.1 to 6a716d6 (um)
     - now (um)
   * - u_pad_vss_w
     - 8.33, 5.38
     - 3.33, 3.38
   * - u_pad_vss_e
     - 8.33, 15.68
     - 3.33, 10.7
   * - u_pad_vss_n
     - 20.68, 12.9, 12.9
     - 18.68, 23.8
   * - u_pad_vdd_w
     - 13.5, 13.5
     - 27.0
   * - u_pad_vdd_n, u_pad_vdd_s
     - three fingers of 19.33
     - three fingers of 18.0
   * - u_pad_vdd_e, u_pad_vss_s
     - not given
     - 15.82; 23.8

Each finger on the other layer than its ring or pad pin holds a TopVia2
array at each end, as before. The narrowest fingers lie at the west and
east VSS pads, where the other net's pad connections leave the least room;
the supply enters there mostly through the ring's own pad connections.

.. figure:: img/release_2_4_topmetal2_space.png
   :width: 70%

   Revision A before (left, 6a716d6) and after (right): the west VSS pad's
   strap (top, box 260 to 420 um in x, 540 to 740 um in y) and the south-west
   corner of the ring (bottom, 320 to 420 um in x and y). TopMetal1 blue,
   TopMetal2 red hatched, TopVia2 black. Made by ``scripts/layer_window.py``
   on each GDS (``--width 400``) and joined with ImageMagick (``magick``,
   ``+append``, ``-append``, 32 colours).

Own deck on the change: 0 markers on the GDS of either revision.

Sign-off
--------

A whole run of both revisions with ``--record`` in the working tree of
57b04c6 ended in SIGNOFF PASS for both (30 passed each). Of the recorded
figures only the hold slack moved, by 2 fs (0.062095 to 0.062097 ns).

A clean clone of 3aa1d25 with no build folder and an empty home folder then
ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=6`` (70 min wall
time, beside ``make full-deck``). It laid out both revisions again, with
final DEFs and 6_base.def byte-identical to the working tree's, passed the
own checks and the clock targets, and compared the lock::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  frozen       7 of 7 items passed, 581 s
  PASS  drc          4 of 4 items passed, 2890 s
  SIGNOFF PASS abeokuta_bpm-release-2-4-a: 31 passed; not applicable: rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 595 s
  PASS  drc          4 of 4 items passed, 2884 s
  SIGNOFF PASS abeokuta_bpm-release-2-4-b: 31 passed; not applicable: rebuilt, levels, faults
  clock targets: 6 of 6 met

The drc check of each revision now lists the own deck::

  own/topmetal2_wide_space: 1 rules ran
  gds/wires: 0 shapes of the database are missing from the GDS
  gds/cells: 0 cells differ between the GDS and the database
  deck: ran 591 KLayout rules, density

.. list-table:: Release 2.4 at 6a716d6 (run 024) and now
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 024
     - run 025
   * - TM2.bR markers (own deck), A / B
     - 14 / 14 (not run by sign-off)
     - 0 / 0
   * - setup slack, slow corner, A / B (ns)
     - +1.392 / +1.030
     - +1.392 / +1.030
   * - hold slack, fast corner (func; shift and capture) (ns)
     - +0.087; +0.062
     - +0.087; +0.062
   * - workload power, A / B (mW)
     - 59.31 / 60.44
     - 59.31 / 60.44
   * - static IR drop, A (VDD, VSS) / B (VDD, VSS)
     - 0.26% / 0.27% (worst rail, two places)
     - 0.261%, 0.264% / 0.274%, 0.279%
   * - frozen check of A: added, removed, resized, moved; nets rerouted
     - 28, 6, 4, 0; 89
     - 28, 6, 4, 0; 89
   * - coverage, lines / branches (A)
     - 97.4% / 95.3%
     - 97.4% / 95.3%
   * - mutants, all / control, A; B
     - 27 of 30, 16 of 20; 27 of 30, 17 of 20
     - the same
   * - clock targets
     - 6 of 6
     - 6 of 6

Run 023 gave the IR drop to two places only, so whether the narrower VSS
fingers moved it cannot be told from the records; every rail stays below
0.28% against the limit of 3%. The routed picture of run 023
(runs/img/release_2_4_routed.png) leaves the supply wires out and shows this
layout too.

The test command (.ci/run) passed on a clean clone of 57b04c6 with an empty
home folder in 7 minutes; it runs ``make topmetal2-rule-case``.

``make full-deck FULL_DECK_CORES=3`` ran the kit's whole deck, extra rules
included, with the own deck, on revision A's GDS in the working tree of
3aa1d25, whose masks equal the clean clone's layer by layer
(scripts/compare_masks.py; the files differ only in their structures'
dates) (2 h 17 min, 4.3 GB peak, beside the release run and ``make
handoff``); revision B's GDS equals A's byte for byte, so that run stands
for it. Every rule set gave 0 markers; the 831 Pad.fR markers of the kit's
bond pad against its I/O cell are noted by sign-off and not counted, as in
run 023::

  PASS  drc          4 of 4 items passed, 8244 s
        own/topmetal2_wide_space: 1 rules ran
        deck: ran 863 KLayout rules, density
  full-deck: revision B's GDS equals revision A's byte for byte, so A's run stands for it

``make handoff`` built and read back every view of both revisions (GDS,
LEF, Liberty and SPEF at three corners, netlists, SDC); every timing model
was within tolerance, worst difference 0.033 ns (func model, slow corner),
as in run 023.
