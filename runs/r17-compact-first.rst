R17: the compact derivative's first layout
==========================================

``make compact`` from the working tree, with 8 threads, laid release 2.0's netlist out in the
292.032 x 88.56 um strip in about 2.5 minutes to GDS. The build was kept in
``/var/cache/conchos/compact_r1_build``. Only the flow's own reports and the floorplan check were
read on it. The check failed one item:

.. code-block:: text

   Pins: 319 copied from build/floorplan/conchos_pcd.def, moved by -62.208 um east of its midpoint, order kept
   FAIL clk_smp at the south midpoint: south side, -31.092 um from the midpoint
   38 passed, 1 failed

The floorplan moved a pin to the new midpoint only if it stood exactly on the old one. Release
1.0's clk_smp pin is centred 12 nm east of the old midpoint (177.132 against 177.120 um), so the
floorplan took it for an east pin, kept its distance from the east edge and moved it by the whole
cut of 62.208 um to 114.924 um. That is over the east capture column (108.00 to 124.72 um). The
root mux and the pin buffer went to 105.19 um, just west of that column's keep-out, the centre
trunk buffer to 104.54 um and the east trunk buffer 80 um further on, to 184.57 um. The tree
therefore started over the capture region and reached the correlator's gate from the wrong end of
the strip:

.. code-block:: text

   Before balancing, latest late arrival (ps): cap 283.9 cor 312.6 slc 300.6 trec 266.8 ungated_1 183.1 ungated_2 179.0
   After balancing, latest late arrival (ps): cap 303.0 cor 307.2 slc 296.8 trec 303.2 ungated_1 303.9 ungated_2 304.8

The rest of the flow closed. The global route had no overflow and 4 gcell edges over the adjusted
capacity, all at the pin face of ``u_cor.u_lib_hi`` near the north edge. Detailed routing and the
antenna check left no violation, and the ECO fixed 30 slew, capacitance and fanout violations
with 4 added and 4 resized cells.

.. list-table:: R17 against R18, which has the pin fix and nothing else changed (flow figures)
   :header-rows: 1

   * - Figure
     - R17
     - R18
   * - clk_smp pin, x (um)
     - 114.924
     - 146.028
   * - root mux, centre and east trunk buffers, x (um)
     - 105.19, 104.54, 184.57
     - 146.02, 145.91, 199.31
   * - latest arrival before balancing, cap and cor (ps)
     - 283.9, 312.6
     - 286.4, 280.3
   * - latest region after balancing (ps)
     - 307.2 (cor)
     - 284.2 (cap)
   * - scan_clk repeaters
     - 2 over 205 um
     - 2 over 164 um
   * - placement, ideal clocks, func SS (ps)
     - +21.2
     - +21.4
   * - final func SS setup, flow extraction (ps)
     - +19.3
     - +20.0
   * - final func FF hold, flow extraction (ps)
     - +7.5
     - +7.1
   * - gcell edges over the adjusted capacity, after repair
     - 4
     - 17
   * - placed cells and their area (um2)
     - 55,140, 7,881.2
     - 54,849, 7,850.8

The timing met, but the check is right to fail. The pin is not where the neighbours expect it,
and with the root over the capture columns the correlator's clock came 32 ps later before
balancing. We widened the pin rule so that a pin within 0.1 um of the old midpoint moves by half
the cut, 31.104 um. clk_smp now lands at 146.028 um, 12 nm east of the new midpoint and over the
root mux at 146.016 um. The change is in the floorplan part of commit 123135f, and R18 is the
same run with it.

Not run on R17: the clock report, the gate and threshold-voltage shares, the scan shift, the
four-state check, the equivalence check and the sign-off, so it has no IR, power, DRC deck or LVS
figure. We did not draw a congestion map of it. The layout was set aside.
