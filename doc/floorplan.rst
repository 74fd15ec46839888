Floorplan
=========

The floorplan places the hard blocks and the output unit and leaves every
other logic cell to the placer. Each border and shadow generator (BSG) has
its block RAMs in the quadrant of its link, and each lane has its
multipliers on the rows nearest its data. The logic of a unit follows its
blocks, so the units settle in bands without the placer having to legalise
logic into regions.

The LFE5U-85F has four block RAM rows and three multiplier rows, each across
the whole width of the device. The flow applies the floorplan before
placement with ``flow/floorplan.py``, which reads its regions from
``flow/floorplan.csv``.

.. list-table:: Hard block rows (tile coordinates)
   :header-rows: 1

   * - Row
     - Kind
     - Columns 0 to 63
     - Columns 64 to 126
   * - 10, 34, 58
     - MULT18X18D
     - 28 each
     - 24 each
   * - 22, 46, 70, 82
     - DP16KD
     - 27 each
     - 25 each

Regions
-------

.. list-table:: Regions of ``flow/floorplan.csv``
   :header-rows: 1

   * - Cells
     - Count
     - Region
     - Free in region
   * - DP16KD of BSG 0
     - 41
     - rows 22 and 46, columns 0 to 63
     - 13
   * - DP16KD of BSG 2
     - 41
     - rows 22 and 46, columns 64 to 126
     - 9
   * - DP16KD of BSG 1
     - 41
     - rows 70 and 82, columns 0 to 63
     - 13
   * - DP16KD of BSG 3
     - 41
     - rows 70 and 82, columns 64 to 126
     - 9
   * - MULT18X18D of lane 0 blend and antialiasing
     - 40 and 7
     - row 10
     - 5
   * - MULT18X18D of lane 0 item forming
     - 36
     - row 34
     - 16
   * - MULT18X18D of lane 1
     - 41
     - row 58
     - 11
   * - every cell of the output formatter and of the core raster
     - all
     - columns 44 to 122, rows 1 to 22
     - shared with other logic

The two block RAMs of each link receiver, the two of the core delay to the
formatter and the four multipliers of each BSG are not constrained and take
the free sites. A multiplier belongs to the unit that most loads of its
product belong to, rather than the unit its name gives, because synthesis
merges equal registers of the two lanes and can name a lane 0 multiplier
after lane 1. Lane 0 composites three channels, so its 83 multipliers cannot
share one row of 52 and are split between rows 10 and 34 by unit, because
the blend and the antialiasing exchange their shares every cycle while the
item forming only feeds the sort. Lane 1 fits one row. Lane 0 is given the
rows nearest the output pins on the top edge.

The output region overlaps multiplier row 10 and block RAM row 22 on columns
44 to 122, but the output formatter and the core raster contain no hard
block, so it takes no site from the BSGs or lane 0. A carry chain must lie
in one region, so every chain takes the region that most of its
constrained cells have, and a chain with none stays free. The packer's own
carry cells carry no hierarchy in their names and are found through the
carry nets.

The script stops with an error when a region holds no cell or more block
RAMs or multipliers than it has sites. Each region is checked on its own,
so two regions on one row are not checked together. Row 10 holds the blend
and antialiasing regions of lane 0, and the check does not see whether
their sum fits (47 multipliers on 52 sites at present).

The output formatter and the core raster are kept between the output pins
on the top edge and the reference pins at the top of the right edge.
Without a region the placer stretched the output timing generator from the
reference pins to the core raster at the bottom of the device, and its
master raster was the slowest output clock path (8.41 ns against 6.73).
With the region the output clock reached 146.50 MHz on the one seed of four
that routed (run record *Routing congestion and the hard-block floorplan*,
section Seeds).

Placement and routing
---------------------

The flow places with nextpnr's static placer and routes with router1. The
static placer of this build is not timing-driven. Placed with the core clock
constrained to 84 MHz instead of 74.25, all four seeds gave the same
placement and the same estimate as before (run record *Router1, multiplier
registers and the header regions*). Its placement minimises wire length,
so a chain of logic between two distant registers is spread along the way
between them, and only a register stage or a region shortens such a path.

The placement estimate rates every net by its length at about 76 ps a
tile. Router1 beats that on long nets, and it met the core clock with 11 to
29% to spare on placements whose estimate missed by up to 15%. Router2
stayed within a few percent of the estimate and diverged on most
placements, so router1 routes first. The floorplan's first effect was on
routing. Without it the static placer drew both blends onto row 10 next to
the output logic, and router2's overuse stopped falling at about 1,250
wires in that corner (run record *Routing congestion and the hard-block
floorplan*, section Seeds).

Each header decode lies in a region by its link's FIFO, with its two
stages of link word copies. Placed freely, a decode sat between its link
and the frame setup, and its logic was spread over the 70 to 80 tiles
between them. Its path from the link word to the coefficient set then held
the slowest path of both placements of that netlist that finished, at 72.7
and 73.1 MHz on the core clock. With the regions the long hop runs from the coefficient set
registers to the frame setup, with no logic on it, and the estimate rose
to 87.5 to 94.0 MHz on the same netlist.

A region for the alignment of links 1 and 3 (columns 1 to 12 or 114 to
125, rows 57 to 71) raised link 1's estimate on seed 1 from 164.61 to
212.81 MHz, but the strict legalisation of seed 2 had not finished after
32 minutes and was stopped, so it is not in the table (link receiver
chapter, Lane registers).

Constraining large units to regions failed. The heap placer's legaliser
gave up on carry chains inside crowded regions (run record *First place and
route of the whole design*, runs 7 to 10), and the static placer's strict
legalisation did not finish in 70 minutes (run record *Routing congestion
and the hard-block floorplan*, run 18). The regions of those attempts stay
in ``flow/floorplan_quadrants.csv``. Regions for the frame setup and the
two sorts, beside the header regions, lowered the core estimate from 72.10
and 73.75 MHz to 66.42 and 65.08 on seeds 1 and 4. The heap placer, which
is timing-driven, gave 60.01 and 63.30 MHz on seeds 1 and 4, where the
static placer gave 74.37 on seed 4 of the same netlist and did not finish
seed 1 (run record *Router1, multiplier
registers and the header regions*).

Exchanging the lanes' multiplier rows, so that the smaller lane 1 lies
under the output pins and lane 0's blend on row 58, lowered the core
clock's placement estimate from 69 to 74 MHz to 64 to 66 on the same
netlist and seeds (run record *Registered core hops, raster copies and the
first run that meets every clock*, runs r3). That table stays in
``flow/floorplan_lane1_top.csv``.
