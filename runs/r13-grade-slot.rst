R13: the grade's ECO at 300 ps, and the slot's pins
===================================================

``make grade1g`` at commit ba032df, with 8 threads, from R12's routed database: the ECO stage
held every pin to 300 ps of slew, added two cells, resized two and routed seven nets again. The
sign-off command then ran in full on the result, and was stopped after its first eleven checks
when the layout under it was rebuilt (below).

Two checks failed. The slew of R12 was still there, because the ECO had not seen it:

.. code-block:: text

   FAIL  frozen       1 of 3 items passed
         fail pins: 279 changes: clk_reg (was M4 354.156 23.424 354.24 23.448, is M4 354.156 26.88 354.24 26.904), ...
         fail pin_order: 247 changes: pulse_present (was top edge after s_axis_tdata[127], is top edge after s_axis_tdata[74]), ...
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _051222_/B 0.3232 ns (at most 0.32)
   PASS  lock, placement, grid, size, structure, design, equiv, crossings, parasitics, slack, corners, lvs, macros

The pin at ``_051222_/B`` is on the net behind an inverter on the buffered ``scan_mode``, which
case analysis holds at 0 in the functional mode and at 1 in shift mode. Our timer gives such a net
next to no slew (83.9 ps at that pin with the case analysis set, 327.6 ps with it lifted, on the
same routed database and SPEF), so neither the repair nor the ECO's limit check ever saw it, where
sign-off reads the real slew. The ECO now checks and mends the limits with every case analysis of
both modes lifted and sets it again afterwards (``flow/eco.tcl``, only where
``ECO_MAX_TRANSITION`` is set). With it lifted, two pins read over 320 ps on this database:
``_051222_/B`` (327.6 ps) and ``_066353_/A`` (320.4 ps), both on that net.

The pins had moved because the floorplan placed them from the plan's regions by connectivity,
and the grade's netlist is not release 1.0's: 279 of 319 signal pins stood elsewhere, and the
clk_reg root mux, which stands by its pin, moved with them from y = 23.22 to 26.73 um. The
floorplan now copies every signal pin of release 1.0's floorplan DEF box for box when
``PIN_DEF`` is set, as the grade sets it, checks each copy against that DEF, and stops on a pin
that is missing on either side. Release 1.0 leaves ``PIN_DEF`` empty and places its pins as
before.

The other checks that ran passed, LVS and slack in every scene among them. The layout of this run was not kept: the placement was rebuilt with the copied
pins before the sign-off run ended, so R14 is the grade's next complete layout.
