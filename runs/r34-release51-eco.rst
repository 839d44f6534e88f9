R34: release 5.1's ECO stage, trials on release 5.0's final database
=====================================================================

Release 5.1 adds MIN_PEAK to release 5.0 as a functional ECO on its final database (plan, section
The minimum peak). ``make release51-layout`` plans the patch from release 5.1's synthesized netlist
(``scripts/eco_cones.py``) and applies it with ``eco51/function_eco.tcl``, all at 8 threads. The
stage was run 22 times while it was written. Each run below changed the stage for the cause that
the one before it showed, and nothing was swept blindly.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Trial
     - What failed
     - Cause and fix
   * - whole cones
     - 1,319 cells copied and 2,754 nets routed again. The detailed route stalled at 1,300 to
       1,500 violations for 16 rounds, mostly M6 shorts at x = 71 um.
     - The read mux of ``u_ctl.rdata_q[14:0]`` brought every source register's net into the
       patch. The planner now stops a cone at any net that the database already has (equal values
       over sampled patterns): 325 cells, and the route converged with 0 violations in 27 s.
   * - placement check
     - 10,000 fill cells reported out of their rows and overlapping.
     - A report file from an earlier failed run was read again, since the legalizer's check
       writes nothing when it passes. The placement is now checked from the written DEF in a
       session of its own, which deletes the old report first.
   * - setup on the new paths
     - ``u_cor.min_peak_q`` read -97 ps, then -14 ps: the load enable of the correlator's copy
       hangs on the heavily loaded start net, through weak new cells over long wires.
     - The repair ran before the new flops had clocks. It now runs after clocking and stitching,
       with 40 ps of setup uncertainty on the new and changed registers' clock pins alone, since
       the tool's repair otherwise stops at release 5.0's own worst path (Farrow, +21.9 ps on
       estimates). New registers start at their groups' places (``eco51/placement_guides.txt``).
       Routed: +31.3 ps.
   * - an existing cell moved
     - ``_092392_`` of release 5.0 moved, which the stage's own check caught.
     - The setup repair rebuilt a cone of release 5.0 (RSZ-9903), and the hold repair may shift
       neighbours. The repair now runs with every existing cell locked and with the options in
       ``R51_REPAIR_OPTIONS``.
   * - hold at the SRAM inputs
     - The path from ``u_ctl.stage_q`` into ``u_lib_lo`` write data read -9.8 ps at shift FF with
       the sign-off's SRAM terms.
     - The planner had tapped the net that feeds the SRAM pin (``net839``), and the sweep had
       unloaded the stage_q inverter. Nets that feed an SRAM are now taken only when no other
       equal net exists, and the hold repair, with those nets freed, pads the SRAM inputs through
       hold uncertainty at their clock pins (25 ps there, 15 ps at the new registers).
   * - slew
     - The sign-off's electrical check failed at a hold buffer (377 ps against 320 ps), and a
       later trial read 340 ps at a new cell.
     - ``repair_design`` now runs after the hold repair with 40% of slew to spare, and the stage
       fails on any slew or capacitance miss of its own extraction.
   * - wrong read data, twice
     - The scan shift's exit read the ID as 0x50430431. After the first fix, equivalence still
       failed on ``reg_rdata[8]``.
     - Equal sampled values are no proof. 256 uniform values let a read-mux net without the ID
       word's bit 14 through, and six blocks of 1,024 values still let a net through that differs
       only in a rare combination of the register port's state. The planner now draws twelve
       blocks of 1,024 (narrow, sparse and dense values among them), never matches a net that
       depends on a new register, requires the same registers, macros and ports behind both nets,
       and checks every match again over two more draws, failing the plan on any difference.
       Checked on the earlier plan, that last check finds its four bad matches.

The last trial of R34 (plan 376 cells, 286 nets taken from the database) gave, on the stage's own
extraction with the sign-off's constraints and SRAM terms:

.. code-block:: text

   Plan: 105 registers and 376 cells added, 19 registers redirected
   Repair: 454 cells added
   Existing cells moved: 0, resized: 0
   Router's check: 0 violations, antennas: 0 violations
   eco51          func SS  setup worst     31.3 ps
   eco51          func FF  hold  worst      7.8 ps
   eco51          shift FF hold  worst      7.8 ps
   Slew and capacitance violations on extracted wires: 0
   Hold, u_ctl.stage_q to u_cor.u_lib_lo write data, shift FF, with the SRAM terms: 15.77 ps

The sign-off of this layout is run R35.
