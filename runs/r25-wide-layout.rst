R25: release 4.0's first layouts
================================

Three layouts of release 4.0's netlist (48,802 cells after synthesis) were taken through the clock
stage with the derivative's settings and 8 threads, and the third to GDS. They differ in the
capture channel's width and the cap gate's place, and each was judged at placement and at the
clock stage's global route before the next.

.. list-table:: R25 layouts (flow figures)
   :header-rows: 1

   * - Figure
     - W1
     - W2, the plan's channel
     - W3
   * - channel between the slot SRAMs (um)
     - 20
     - 24
     - 20
   * - cap gate, x (um)
     - 91.85, east end of the capture region
     - 127.87, under ``pulse_present``
     - 127.87
   * - cells after the clock stage
     - 54,921
     - 55,394
     - 55,080
   * - route demand at placement (um), die over 100%
     - 628k, 5.0%
     - 669k, 7.9%
     - 624k, 5.2%
   * - placement, ideal clocks, func SS (ps)
     - +4.4
     - -8.2
     - +5.8
   * - clock stage, func SS setup and FF hold (ps)
     - +24.6, +6.7
     - +16.1, +7.3
     - +22.9, +7.6
   * - gcell edges over the adjusted capacity
     - 2
     - 1
     - 3
   * - nets crossing ``u_buf_s1``, ``u_lib``
     - 413, 383
     - 538, 455
     - 410, 376
   * - latest clk_smp arrival after balancing (ps)
     - 309.4
     - 304.5
     - 288.9

The plan's 24 um channel did not buy routing room. At the clock stage W2's channel held 838.7 um2
and 1,345 flops in 19.7 um of rows (50%), and W3's 703.9 um2 and 1,131 flops in 15.7 um (53%), so
the extra width only drew timing recovery cells into the channel, with 7% more route demand, 24%
more nets over ``u_buf_s1`` and 16 ps more insertion. W3 keeps the 20 um channel and the plan's cap
gate under ``pulse_present``.

Regions. The placer and legalizer treat a region of any type as a hard fence, and cells that later
steps add (port buffers, spares, repair and tree buffers) belong to no group and are pushed out of
it. Fencing timing recovery and the slicer through both global placements put 1,151 of 1,151 and
1,619 of 1,660 of their flops in place, but left -101.3 ps at placement, since logic between the
units was strung across both fences, with 875k um of route demand and 19% of the die over 100%.
Without fences placement read +3.6 ps with 385 of timing recovery's flops in its region. The flow
now fences both units for the scan-order placement only and then places timing-driven without
fences, which guides them: +23.0 ps, 850 and 1,235 flops in place, 617k um (scratch runs on W3's
floorplan). Fencing the correlator as well made it worse (-11.1 ps, 724k um). In W3's placement
177 of timing recovery's 1,151 flops lie west of its edge, against 682 of 895 in release 3.0 (R19).

.. code-block:: text

   Registers by unit (rows) and region (columns)
   unit      cap  trec   slc   cor   rpt     all
   cap       940    45    38  1303     0    2326
   cor        14     9    63  2769   390    3245
   slc         0    41  1245   374     0    1660
   trec      177   910    55     9     0    1151

The capture unit's 1,303 flops in the correlator's region are its slot records and shadow, which
stand by the units that read them, as the plan has it.

Port buffers. ``buffer_ports`` skips a port that one buffer already serves, timing-driven
placement's repair then puts that buffer on a long ``scan_in`` or ``reg_*`` net wherever the wire
suits it (up to 111 um from the pin in release 3.0), the placer pulls the ``scan_out`` buffers of
scan stitching toward their chains (up to 188 um), and inputs under case analysis are skipped. The
placement stage now gives every non-clock port whose nearest cell stands more than 10 um from its
pin (or from the keep-out edge under it) a buffer at the pin, and fails if any port is still
farther. In W3 20 ports got one, ``scan_en``, ten ``scan_in`` and nine ``scan_out``:

.. code-block:: text

   Pin buffer for scan_in[3]         99.7 um from its nearest cell
   Pin buffers: 20 ports reached their nearest cell over more than 10 um
   Ports: every port but the clocks has a cell within 10 um of its pin, or of the keep-out edge under it

Rail ends. The grid is laid once to find where the M2 rails end, ripped up and laid again with an
M5 strap pair just inside every rail end. Every rail now ends within 0.31 um of a via stack of its
own net, against up to 5.4 um in release 3.0, pdngen's failed-via report is empty and the
floorplan stops if it is not, and the grid gives no via warning (release 3.0's gives 32). The inner
net of each pair still ends about 0.3 um past its strap, since pdngen cuts both nets' rails at the
same x. Each of the three checks was seen failing: the rail-end check at 5.41 um with the straps
missing at the library, the failed-via check on release 3.0's grid (32 vias left out), and the port
check with the pin buffers switched off (20 ports).

At the macro faces W3's clock-stage global route gives each 84 um face 1,750 M4 tracks for its 523
pins, and 563, 883 and 952 nets use M4 at the faces of ``u_buf_s0``, ``u_buf_s1`` and ``u_lib``.
402 nets cross ``u_buf_s1`` on M6 at the routing stage, of about 1,100 free tracks. The congestion
map (``runs/congestion_wide.png``) shows the hottest area at the south end of the channel and of
``u_buf_s1``'s face, where 6 of the 8 gcell edges over the adjusted capacity lie.

.. image:: congestion_wide.png
   :width: 100%
   :alt: congestion map of W3 at the clock stage

W3 routed with no overflow, no router or antenna violation, +27.7 ps of func SS setup and +7.5 ps
of FF hold on the flow's extraction, and an ECO that changed nothing. The project's clock checks
passed (latest sink 274.9 ps at SS, skew 46.9 ps at SS and 35.0 ps at FF, 99.5% of flops gated,
2.4% SLVT) and so did the floorplan check (31 items). A second ``make wide`` gave the same final DEF
(sha256 181bd6b9). Releases 1.0 to 3.0, rebuilt with the changed scripts, gave their signed-off
final DEFs (a18aaccc, 8199e6c1, 7bc38a83, 6629b8d6). Not done here: sign-off, IR and views, which
R26 covers.
