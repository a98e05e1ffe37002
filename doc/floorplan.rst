Floorplan
=========

Each input's chain is placed on its own half of the die, next to the
converter bank and the link bank of its side, and each link is placed
against its own pin column. The shared calibration units sit across the
middle, where both accumulators and both coefficient banks are within
reach. ``flow/floorplan.py`` puts every cell under a few instance prefixes
into a rectangular region before placement. It runs as the ``--pre-place``
hook of ``flow/pnr.sh``, so every place and route of ``mmc_top`` uses it,
and the cells it does not name are placed freely.

Regions
-------

Regions are in tiles, with x from 0 (left) to 126 and y from 0 (top) to 95,
both ends included. A cell takes the region of the first prefix in the
table that it matches, so a link cell goes to its link region and not to
its side region. The cell counts are those of the committed seed 2 of
``runs/pnr-whole-image`` (RTL and floorplan of commit d7958fd, whose
regions are the same as those of the current ``flow/floorplan.py``).

.. list-table::
   :header-rows: 1
   :widths: 17 33 9 9 10 22

   * - Region
     - Prefixes
     - x
     - y
     - Cells
     - Reason
   * - ``left_link``
     - ``sides[0].link.``, ``sides[0].chain.output_order.``
     - 0 to 24
     - 34 to 95
     - 233, 944
     - link next to its pins, output reorder with it
   * - ``right_link``
     - ``sides[1].link.``, ``sides[1].chain.output_order.``
     - 102 to 126
     - 4 to 56
     - 233, 970
     - the same on the right
   * - ``left_accumulator``
     - ``sides[0].accumulator.``
     - 36 to 62
     - 0 to 95
     - 4,167
     - inner half of the side, next to the solver and builder
   * - ``right_accumulator``
     - ``sides[1].accumulator.``
     - 64 to 90
     - 0 to 95
     - 4,172
     - the same on the right
   * - ``left_side``
     - the rest of ``sides[0].``
     - 0 to 62
     - 0 to 95
     - 40,148
     - input 0 stays next to banks 6 and 7
   * - ``right_side``
     - the rest of ``sides[1].``
     - 64 to 126
     - 0 to 95
     - 40,180
     - input 1 stays next to banks 2 and 3
   * - ``middle``
     - ``solver.``, ``basis.``, ``builder.``, ``sequence_control.``
     - 44 to 82
     - 12 to 83
     - 7,794, 318, 1,227, 432
     - multiplier and block RAM rows shared by both inputs

The register file, the host port, the snapshots, the flash port, the
converter setup master, the clocks and the schedules are not constrained.
They are small and talk to both sides, and on seed 2 the placer put them
in the centre of the die among the middle units, except the clock bring-up,
which sits near the top centre by the reference pin.

Why each region is there
------------------------

**Sides.** Without a floorplan the two chains spread over the whole die and
interleave, and in the first full place and route both processing clocks
closed at 54 MHz against 120 MHz, on a chain count that crossed the die
(``runs/pnr-first-full``, run 1). With each side held to its half, the
same kind of run reached 123.7 to 134.7 MHz (run 2 of the same record).
Converter and link pairs may only use the left and right banks, so each
half holds exactly the logic between its own pins.

**Links.** The link pins sit on the outer columns, in rows 38 to 92 on the
left and 11 to 50 on the right. On seed 4 of the run on commit a8ab0d0
the placer pulled the right link's header logic 50 columns from its pins
and the right processing clock reached 99.4 MHz. Each link then got a
region against its pin column. On seed 4 of the next run the left link's
input flops still sat 58 columns away. Synthesis names those flops and
their logic after the output reorder's nets, so the floorplan had held them
in the side region. The output reorder (``chain.output_order``) now shares
the link region (``runs/pnr-whole-image``, section Worst paths and what
fixed them).

**Accumulators.** Each accumulator takes the inner half of its side, next
to the middle, so that its read port towards the solver and the builder's
coefficient writes towards the chain cross as little of the die as they
can.

**Middle.** The solver, its basis ROM, the kernel builder and the sequencer
serve both inputs. The region holds the multiplier rows at y 34 and 58 and
the block RAM rows at y 22, 46 and 70 that they need. With it, the worst
control clock path of seed 2 went from a 3.49 ns route across 42 columns
to 1.21 ns.

Regions of the field upgrade
----------------------------

The field upgrade must keep the regions of the shipping units. You can
move the accumulator and middle regions, but the capture (``receiver``),
the chains with their output reorders and the links must land in the
same rectangles as in release 1.2 (404d457). ``make shipping-compare``
runs the ``pnr.sh`` of the working tree and of 404d457 with a stand-in
nextpnr, and runs the pre-place script each one hands over on one probe
cell per unit. It fails on any other rectangle for these units, and prints
a moved accumulator or middle region as a note. It does not judge the
boundary and carry chain rules below, which act only on a real netlist.

Boundary cells
--------------

A cell on a net of at most four users that reaches a cell of another region
is left free (1,305 cells on seed 2). The packer may pair a LUT named
after one side with a flip-flop of the other, and the pair would then fit
in neither region. The first floorplanned run stopped on exactly such a
pair (``ERROR: Unable to find legal placement for cell``, run 2 of
``runs/pnr-first-full``). Nets with more users, such as clocks, resets and
enables, do not tie cells.

If some prefixes match cells and others match none, ``flow/floorplan.py``
stops the run, because a renamed instance would otherwise be placed
anywhere without warning. A top level that matches no prefix at all (the
clock-plan stand-in of ``flow/clockplan``) is placed without regions.

Placement of the committed seed
-------------------------------

.. figure:: ../runs/release-1.0/placement-seed2.png
   :alt: placement of seed 2

   Placement of the committed seed 2 in the release run of commit
   8577a1e (``runs/release-1.0``), drawn by ``flow/placement_png.py`` from
   the routed netlist.

Each tile is one site. Magenta is the left side (``sides[0]``, its chain,
capture, link and accumulator), green the right side, cyan the solver,
light red the builder, yellow the top-level logic, violet the flash port,
olive the snapshots and brown the register file. Grey is every other
logic group, mostly the sequencer and the basis ROM in the middle. Blue
marks block RAMs, orange multipliers, light grey the I/O cells and red the
clock cells. The dark horizontal bands are the block RAM and multiplier
rows.

The picture shows the two sides meeting at column 63, which belongs to
neither side region, the solver in the upper part of the middle region and
the builder, flash port, snapshots and register file around the centre.
The boundary cells left free reach into the other half (``sides[1]`` cells
from column 45, ``sides[0]`` cells up to column 73). The region boxes
themselves are not drawn.

What was not checked
--------------------

No planted fault has been drawn in the floorplan, which only a place and
route could judge. The regions were chosen from the worst paths of the
runs above, and no other arrangement (for example the accumulators on the
outer halves) was placed and routed.
