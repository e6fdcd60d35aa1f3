Region check at the first floorplan
===================================

The first floorplan was brought up on a generated stand-in netlist with the exact ports and the eleven macros, before
the RTL was complete. The region check put the contexts, the command decoder and the iterator in the west region under
the index ring, as the data flow first suggested, and failed there::

   region         free_um2  cells_um2     util
   west               1719       1423    82.8% FAIL
   south_west         3766       1454    38.6% ok
   centre             6356       2594    40.8% ok
   east               6505       2586    39.8% ok

The strip under the index ring is short, because the ring is 46.8 um tall and the west pins need the rest of the edge.
The contexts were moved to the centre region, beside the tracker and the index address unit that read them, which the
plan allows. The check then passed on the stand-in.

.. list-table::
   :header-rows: 1

   * - Netlist
     - West
     - South-west
     - Centre
     - East
   * - stand-in, contexts in the west
     - 82.8%
     - 38.6%
     - 40.8%
     - 39.8%
   * - stand-in, contexts in the centre
     - 47.3%
     - 38.6%
     - 50.4%
     - 39.8%

These figures, and a first pass on the RTL, left most combinational cells out of their units: Yosys writes generated
cells under names such as ``_224522_``, without the unit's prefix, and the check spread such cells over all regions by
free area. Synthesis now runs autoname before flattening, so that every cell carries its unit. On the RTL (131,500
cells, far above the plan) the four regions then read 83.0%, 22.5%, 67.2% and 27.5%, and the check failed twice.

The regions were cut into five, and the contexts moved east beside the packer, where the FIFO group leaves room:

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Free (um2)
     - Cells (um2)
     - Utilization
   * - west_north
     - u_cmd
     - 3,560
     - 1,547
     - 43.4%
   * - west_south
     - u_unpacker
     - 6,075
     - 1,429
     - 23.5%
   * - centre_north
     - u_iter
     - 6,986
     - 3,134
     - 44.9%
   * - centre_south
     - u_idx_fetch, u_idx_addr, u_tracker
     - 9,551
     - 5,455
     - 57.1%
   * - east
     - u_ctx, u_packer, u_xfifo, u_egress
     - 10,594
     - 6,297
     - 59.4%

Two regions are within 3 points of the 60% limit, and the figures come before hold buffers and timing repair. The
assignment follows the data flow only roughly; the contexts in particular are written from the west and read from the
centre. If the RTL grows, the outline or the plan has to change.

Regions from a placement
------------------------

The write queue of six lines a macro and the joined index window of six lines (RTL 2e61617) added about 1,080 um2 to
the index fetch unit. Run 42's floorplan then failed the five regions above: the south centre, which held the index
fetch, index address and tracker logic, read 68.5% of its free area. Two redrawn boundaries on the same assignment
still failed (63.7% and 78.8%).

The plan was then checked against where the placer puts each unit. On run 42's floorplan database, the power grid and
the global placement (``flow/pdn.tcl``, ``flow/global_place.tcl``) were run by hand, outside ``make``, at 8 threads.
The share of each unit's cell area that falls in its planned region:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (um2)
     - Old region, share
     - New region, share
   * - u_cmd
     - 1,367
     - west_north, 25%
     - west_north, 97%
   * - u_idx_addr
     - 2,000
     - centre_south, 43%
     - west_north, 64%
   * - u_unpacker
     - 2,034
     - west_south, 71%
     - west_south, 91%
   * - u_idx_fetch
     - 3,664
     - centre_south, 29%
     - centre_north, 73%
   * - u_iter
     - 3,227
     - centre_north, 1%
     - centre_south, 51%
   * - u_ctx
     - 2,063
     - east, 37%
     - east, 57%
   * - u_tracker
     - 2,413
     - centre_south, 11%
     - east, 86%
   * - u_packer
     - 1,802
     - east, 81%
     - east, 87%
   * - u_xfifo
     - 1,029
     - east, 100%
     - east, 100%
   * - u_egress
     - 675
     - east, 100%
     - east, 100%

In all, 7,914 of 20,273 um2 (39%) lay in the planned region, and the iterator, planned north, was placed south. The
boundaries and the assignment were then chosen, among partitions into a west column split in two, a centre column
split in two and an east column, with boundaries in steps of 2% and each of the index address unit, the tracker and
the contexts free to move between two or three regions, as the one with the most cell area in its unit's region and
no region over 59%. That share is 15,326 um2 (76%). The region check on run 42's floorplan:

.. list-table::
   :header-rows: 1

   * - Region
     - Box (fractions of the core)
     - Units
     - Free (um2)
     - Cells (um2)
     - Utilization
   * - west_north
     - 0.00 0.30 0.30 1.00
     - u_cmd, u_idx_addr
     - 5,806
     - 3,369
     - 58.0%
   * - west_south
     - 0.00 0.00 0.30 0.30
     - u_unpacker
     - 3,960
     - 2,035
     - 51.4%
   * - centre_north
     - 0.30 0.38 0.64 1.00
     - u_idx_fetch
     - 6,296
     - 3,666
     - 58.2%
   * - centre_south
     - 0.30 0.00 0.64 0.38
     - u_iter
     - 5,628
     - 3,229
     - 57.4%
   * - east
     - 0.64 0.00 1.00 1.00
     - u_ctx, u_tracker, u_packer, u_xfifo, u_egress
     - 13,714
     - 7,986
     - 58.2%

Four regions are within 2 points of the 60% limit, and the figures come before hold buffers and timing repair. The
average over the free area is 57.3%, so any further growth of the RTL needs a larger outline rather than another cut.
The bad input ``tests/cases/flow/region_overfull.tcl`` still makes the check fail in west_north (88.6%).
