R31: release 5.0's first layouts
================================

Release 5.0's netlist (57,319 cells after synthesis, 9,962 flops) was taken through floorplan and
placement three times with 8 threads, judged at placement, and the third taken through the clock
tree, routing and the ECO stage to GDS. The outline and pins are release 1.0's, copied from its
floorplan (319 pins, order kept, moved by 0.0 um). The floorplan reads 57.72% of the core, against
release 1.0's 53.11%.

.. list-table:: R31 placements (flow figures, ideal clocks, func SS)
   :header-rows: 1

   * - Figure
     - P1
     - P2
     - P3
   * - region edges
     - release 1.0's
     - release 1.0's
     - from the cell areas (plan, Regions)
   * - timing recovery and slicer fenced for the first placement
     - no
     - yes
     - yes
   * - WNS, TNS (ps)
     - -238.5, -3,135
     - -22.5, -71
     - -7.1, -7
   * - worst path
     - ``tap_i_q`` to ``u_farrow_i.b_q``
     - correlator lanes
     - correlator lanes

P1 placed the 64-lane netlist as release 1.0 places its own. The worst path ran from a tap register
into the Farrow coefficient adders, where one full adder drove 6.9 fF of wire with 269 ps of delay
and 303 ps of slew, so the adder tree had been pulled apart across the strip. Release 1.0's netlist
places at +4.6 ps with the same settings. The larger correlator (4,471 um2 of cells in its label
against 3,154) fills the rows east of the slicer, and timing recovery and slicer logic without a
fence spread into them. P2 fenced those two units for the first, scan-order placement only, as
release 4.1 does, and P3 moved the region edges to the units' cell areas. Both changes went into the
layout that was routed.

An attempt with release 4.1's rail-end straps (``RAIL_END_STRAPS = 1``) stopped at the floorplan.
With the stacked capture columns pdngen left out 96 vias between M5 and M6 at the columns' facing
edges (y = 46.39 um), and the floorplan stops on any via left out. Release 1.0's grid, which signed
off, was kept.

.. code-block:: text

   Fence trec   124.72 to  148.81 um: 6501 cells, 972.9 um2
   Fence slc    148.81 to  182.40 um: 8921 cells, 1357.5 um2
   Cell area by unit label (um2): cor 4470.7, trec 972.9, slc 1357.5, cap 1595.3, rpt 173.5, none 16.1

From P3 the layout went on to GDS with the flow's own stages and release 1.0's settings otherwise.

.. list-table:: P3 by stage (flow figures, worst over both modes)
   :header-rows: 1

   * - Stage
     - func SS setup (ps)
     - FF hold (ps)
     - Notes
   * - clock tree, after repair
     - +35.3
     - not read
     - latest late arrival 327.1 ps after balancing (cap)
   * - global route
     - -69.6
     - not read
     - correlator lane accumulators
   * - global route, repaired
     - +1.7
     - +8.0
     - no overflow, 119 gcell edges over the adjusted capacity
   * - routed
     - +31.6
     - +8.0
     - 0 violations after detailed routing, 0 antenna violations
   * - final (fill)
     - +31.3
     - +8.0
     -

Of the 119 gcell edges over the adjusted capacity in the repaired global route, 58 lie in the
capture pin channel between 60 and 100 um, as in release 1.0, and 52 at the south end of the
library pair's east face (260 to 280 um), where the placer stood the whole read register and the
correlator's gate. The congestion map of the clock stage (``runs/congestion_lanes64.png``, ``make
lanes64-congestion-map``) shows the same two places hottest, the band just east of the pair
reddest, and the rows of timing recovery and the slicer (125 to 182 um) the least used. Its global
route is OpenROAD's own, which took 52 minutes on one thread and dropped the non-default rule of two
clock nets to ease congestion, so it is a picture of the placement, not the router's figures. The route counts 677 nets over ``u_lib_lo`` and 825 over
``u_lib_hi``, against 487 and 619 in release 1.0, with no overflow.

.. code-block:: text

   Column x (um)     width      M5     M6     M7  crossing  SRAMs
    240.03 -  256.75  16.72    323    833    330    677     u_cor.u_lib_lo
    256.82 -  273.54  16.72    342    866    392    825     u_cor.u_lib_hi

Reports against release 1.1
---------------------------

Before the layouts, release 5.0's case sets were written by the reference model at 64 lanes into
``tests/cases/lanes64`` and every bench run passed on the 64-lane RTL, with 419 cycles of
identification latency and a report interval of 937 cycles. ``python3 model/compare_releases.py
--lanes64`` then compared every case pulse with release 1.1's folder:

.. code-block:: text

   set       pulses   code   peak  chips period  flags  schedule
   workload       8      8      8      8      8      8  -
   codes         65     65     65     65     65     65  drops 6 -> 6 of 16, 0 pulses changed, shown -8 to +0 edges
   config         6      6      6      6      6      6  -
   random        30     30     30     30     30     30  drops 2 -> 1 of 60, 1 pulses changed, shown -573 to -24 edges
   misc          11     11     11     11     11     11  -
   knife          4      4      4      4      4      4  -
   all          124    124    124    124    124    124
   causes: correlation 4(N-1) edges shorter 44, correlation shorter and began sooner 19, dropped at 32 lanes only 1

Code, peak, chip count, period and flags are the same on all 124 pulses, ties included, so no
pulse differs in its report. Only the two schedules change: 63 reports show earlier, by 4(N-1)
edges or more where the correlation also started sooner, and one random pulse that release 1.1
drops is kept. Each release's RTL fails the backpressure and random runs on the other's folder
(``make lanes64-case-control``: 5 and 58 report edges, 3 drops; ``make release11-case-control``: 5
and 58 report edges, 6 drops), and neither shows a report word error.

Not done here: sign-off (run R32). The flow figures above use the flow's own extraction.
