R21: integration trial of the hand-off views
============================================

Before any view changed for release 3.1, the hand-off folders of release 3.0 and then of release
2.0, as run R20 wrote them from commit f1984db, were used as a chip team would use them. The
trial had the two folders, the Conchos-PCD interface specification, the integration notes of that
commit and the ASAP7 kit, and read no RTL, flow script or build folder of the block. It read the
LEF and each corner's Liberty model into the layout tool and the timer (and into a second layout
tool and timer as a second reader), placed the block in a small test top between pin-only
placeholders for the channelizer (north), the pulse descriptor processor (south) and the register
fabric and test controller (east), checked the pins and supply pins against the documents, timed
the model with the interface's budgets and the netlist with its SPEF under each SDC view, and
merged the GDS with the kit's cells. The whole check took about 35 s for both releases.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 50 10 34

   * - #
     - Failing case
     - Severity
     - Releases
   * - 1
     - With the interface's ``BUFx4_ASAP7_75t_L`` on every input, the model's hold slack is above
       the netlist's at inputs with a long wire: ``scan_in[3]`` at SS, model 94.2 ps, netlist
       84.6 ps, optimistic by 9.5 ps. 16 port and corner cases in 3.0 (``scan_in``), 64 in 2.0
       (``scan_in``, ``reg_addr``, ``reg_wdata``, ``reg_req``). The notes said that the model's
       setup and hold agree with the block's within 0.1 ps, a figure taken without port drivers.
     - major
     - 3.0, 2.0
   * - 2
     - The notes said that every port has a buffer next to its pin. The SPEF gives 19.1 fF on
       release 3.0's ``scan_in[3]`` up to its first buffer, 15.9 fF on release 2.0's
       ``reg_addr[9]``, against under 1 fF on most inputs. These are the ports of finding 1.
     - moderate
     - 3.0, 2.0
   * - 3
     - The eight ``fakeram_256x64`` and two ``fakeram_256x128`` cells are empty in the merged GDS,
       and the notes did not name them as abstracts that the chip supplies. 219 of 221 netlist
       masters had layout.
     - moderate
     - 3.0, 2.0
   * - 4
     - The worst setup slack that the views give is not the notes' figure: +22.0 ps against +31.6
       ps (3.0), +16.5 ps against +29.7 ps (2.0), at ``u_trec.error_q[17]``, func, SS, in the
       views' own read-back record and in the trial's netlist run alike. Release 2.0's hold at FF
       is +8.8 ps against the notes' +7.8 ps.
     - minor
     - 3.0, 2.0
   * - 5
     - The models' ``area`` is 16,110.392 (3.0) and 16,168.916 (2.0), the placed cell area, not
       the die's 25,862.4 and 31,371.5 um2.
     - minor
     - 3.0, 2.0

The trial also noted that the port budgets count from a mean clock arrival inside the block,
which a chip with only the model cannot see, so it took the arrival of the SDC view's reference
pin from its netlist run. With ideal clocks the model was off by the block's insertion delay
(about 260 ps at SS), and it was timed with propagated clocks. At the outputs the model was up to
26.4 ps pessimistic against the netlist, which is the clock reconvergence credit that the SDC
view's reference pin gives the netlist (22.0 ps on the ``rpt_valid`` path at SS in release 3.0)
and a Liberty model cannot carry. Shift mode could be timed only from the netlist, as the notes
said.

Passed on both releases: the LEF with the kit's technology LEF and each Liberty corner in its own
session in both readers; the same 319 ports and directions in the LEF, netlist and the three
models; every signal pin on the side and layer of the interface specification and within the
notes' ranges; the test top with all 319 pins meeting a neighbour's pin on the same layer; the
pin order against the neighbours; the M7 supply straps (27 of each net in 3.0, 33 in 2.0) and
the feed points at the assumed M8 straps (54 and 66 a net); the obstructions closing M1 to M7 and
leaving M8 free; clock-to-output of the model with the notes' 5% delay derate within 0.4 ps
(0.5 ps in 2.0); both timers agreeing on the model within 0.00 ps; the merged GDS's top cell and
outline.

Not tried: routing to the block's pins and connecting a chip M8 grid with a grid generator (the
feed points were checked by geometry); the reset inputs, which the notes then told the chip to
time from the SDC view; releases 1.0 and 1.1. Not shown: whether a router treats the LEF's
obstructions over the pin shapes as blocking, and how the notes' +162.7 ps for ``rpt_valid`` on
release 2.0 was made (the SDC view gives +131.1 ps, 31.6 ps less, close to the setup uncertainty).

The check seen failing
----------------------

A copy of release 3.0's views with ``rpt_valid`` moved in the LEF from the south edge (M5) to the
east edge (M4) failed the pin check and the test top in both layout tools:

.. code-block:: text

   FAIL rpt_valid: M4 on east, the interface gives M5 on south
   FAIL rpt_valid: (291.990, 48.576), the neighbour has it at (275.244, 0.042)
   FAIL .../top.log: FAIL rpt_valid: M4 (291.948 52.884 292.032 52.908) does not meet u_pdp M5 (275.232 4.236 275.256 4.320)
   2 logs, 2 known warnings, 6 faults

The fixes of release 3.1 and the check that covers each finding are in the Conchos-PCD design
review, section Release 3.1 integration trial. The trial's scripts became ``tests/views``.
