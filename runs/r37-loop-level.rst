R37: the loop's signal level, and every release laid out again
==============================================================

Clean full-scale pulses of short chips lost chips and were reported with no match. A 64-chip
eight-level pulse of 10-sample chips at amplitude 32767 came back as 0x00009F8286000000 (63 chips,
no match) from the ten-update loop, a binary pulse of 8-sample chips lost lock
(0x00009E822A800000), and release 4.1's five-update loop dropped the last chip of another
(0x00009F8200000000). The Gardner error grows with the square of the amplitude, and the filter
applies it through fixed shifts, so at full scale the reset gains gave a proportional step of about
0.3 samples per error, five chips ahead of its correction, and the loop rang. The last on-time
point of a pulse that ends on a beat boundary has only P/8 + 0.5 samples of room, so a late swing
at the end cost the last chip, and with it the code.

The old loop check sent Barker 13, Barker 5 and one 64-chip polyphase code at one carrier phase,
192 pulses, and passed the ringing loop. It now sends 8,428 (plan, section Arithmetic).

Fix
---

``pcd_trec`` gets a level register at edge 7 beside the detector registers: the octave above 8191
of each on-time point's larger part, in ones' complement, and the smaller of the two points. Edge
8 registers ``kp_shift + 2*level`` and ``ki_shift + 2*level`` beside the error, so the filter's
shifters at edge 9 take a register as before and the loop keeps its ten cycles. Both loops get the
same change, and the model the same arithmetic (``signal_level``).

The first version (a4cba44) took the larger of the two points. The new loop check then passed, but
chips sent 0.3% long at amplitude 8000 missed 65 of 8,226 pulses, against none before: on-time
points near a chip edge overshoot past 8191 and halved the gain where the loop had to pull. With
the smaller point (6a8243a) the same check misses none.

.. list-table:: Model checks (``pcd_model.py``), misses
   :header-rows: 1

   * - Check
     - Pulses
     - Before, 10 updates
     - Before, 5 updates
     - Level, 10 updates
     - Level, 5 updates
   * - ``--loopcheck --amplitude 16000``
     - 8,428
     - 2
     - 0
     - 0
     - 0
   * - ``--loopcheck --amplitude 24000``
     - 8,428
     - 10
     - 0
     - 0
     - 0
   * - ``--loopcheck --amplitude 32767``
     - 8,428
     - 294
     - 5
     - 0
     - 0
   * - ``--loopcheck --mismatch 0.003``
     - 8,226
     - 0
     - 0
     - 0
     - 0
   * - ``--randomcheck 10000``, not found
     - 10,000
     - 46
     - 2
     - 0
     - 0

At 2000 and 8000 both loops miss nothing before and after. The random check also counts 4 pulses
of 10,000 (16 levels, chips near 8.2 samples, start offset 3) whose code is found with a peak below
the full one, on either loop and at every amplitude, since the first taps of some early chips lie
in the chip before, ahead of the loop's pull-in. This is listed in the integration notes' Open
items. ``compare_releases.py --random 400`` gives 47 of 400 reports that differ between the loops
(250 before), 32 of them in code, peak, chip count or no-match (44 before) and none in chip count.

Testbench
---------

The ``fullscale`` test sends the three pulses after a power-up each and expects code 100, peak
8001 and 64 chips from the sent codes, with the period within 1/8 sample of CHIP_PERIOD. The
sign-off allows twelve bench runs, so releases 1.1 to 5.1 run it as ``+test=scan+fullscale``.
``make fullscale-control`` reverses the repair on copies:

.. code-block:: text

   fullscale-control: loop10 example 1, 160 beats: 0x00009f8286000000 ... chips 63 ... nomatch 1, FAIL
   fullscale-control: loop10 example 2, 129 beats: 0x00009e822a800000 ... chips 61 ... nomatch 1, FAIL
   fullscale-control: loop10 example 3, 128 beats: 0x00002001ff9f4164 ... chips 64 ... nomatch 0, pass
   fullscale-control: loop5 example 3, 128 beats: 0x00009f8200000000 ... chips 63 ... nomatch 1, FAIL
   fullscale-control: PASS, the fullscale run fails on both reversed loops

With the level the words are 0x000020027F9F4164, 0x00002002039F4164 (0x00002002031F4164 on
release 4.1) and 0x00002001FF9F4164. The case sets were written again by the model. Of their
expected reports, 37 to 40 of the random set's 180 changed, 3 or 4 of misc, 1 of codes and, for
release 4.1, 1 of config. The case pulses of releases 3.0 and 4.1 still differ only in the period
of the same 9 pulses.

Layouts
-------

Every release was laid out again from its synthesis (8 threads), releases 1.1 and 5.1 by their
ECO scripts on the new databases of releases 1.0 and 5.0. On the first version's netlist two
placements went wrong. Release 5.0 met hold at FF after the route stage's repair but read -9.3 ps
on ``u_cap.record_config_q`` scan inputs once the full global route had moved the clock leaf
wires, so the stage stopped. A second hold round on the full route (3f2b4ba, run only below
``ROUTE_HOLD_FLOOR``) cleared it with 339 buffers, but detailed routing then left 4,958 violations,
almost all on M6 over the library SRAM pair (x 240 to 280 um). The placer had put the code length
table (``u_cor.length_q``, 1,792 flops) east of the pair, so 941 nets crossed it against 592 in
R31's placement, and the global route counted 8,430 gcell edges over the adjusted capacity against
68. Release 2.0 stopped at global route with -29.9 ps and 3,038 such edges, with the capture
unit's configuration and slot records (``u_cap.record_config_q``, ``shadow_q``) east of the pair.
Release 5.0's netlist at commit 5ebdff2 placed as in R31 with the same tools, so the cause was the
placement of the new netlist, not the machine. The final netlist placed both as before (615 and 216
crossing nets), and all seven built. No final layout needed the second hold round.

.. list-table:: Flow figures of these layouts, whose pins moved (worst over both modes, SS setup, FF hold)
   :header-rows: 1

   * - Release
     - GR edges over capacity, after repair
     - Setup after GR repair (ps)
     - Routed violations
     - Final setup, hold (ps)
   * - 1.0
     - 4
     - +22.6
     - 0
     - +35.0, +8.4
   * - 2.0
     - 13
     - +12.7
     - 0
     - +14.7, +7.6
   * - 3.0
     - 5
     - +17.9
     - 0
     - +22.6, +7.2
   * - 4.1
     - 1
     - +13.6
     - 0
     - +18.6, +8.8
   * - 5.0
     - 105
     - -19.2
     - 0
     - +20.4, +9.2

Release 5.1's ECO on the new release 5.0 added 105 registers and 380 cells, swept 218 dead cells,
repaired with 547 more, routed 1,932 nets with no violation and moved or resized no existing cell
(own extraction: setup +20.1 ps, hold +8.4 ps with the SRAM terms). Release 1.1's metal-only ECO ran
unchanged on the new release 1.0. ``make release51-frozen-except`` wrote the sign-off's frozen
exceptions again (105 added registers, 218 removed cells).

Pins
----

These layouts passed sign-off for releases 1.0 and 4.1 before the view trial failed every release
on the pin ranges of the integration notes: release 1.0's pin placer had put 294 of its 321 pins
elsewhere on the new netlist (median 2.6 um, up to 28.1 um for ``reg_wdata[11]``), with sides and
order kept, and the grade and the derivatives copy release 1.0's pins. The neighbours are placed to
those pins, so release 1.0's floorplan now copies them from ``flow/release10_pins.def``, written by
``scripts/pin_reference.py`` from release 1.0's floorplan as built at 5ebdff2 (bcc2377), and every
release was laid out once more. Run R38 gives those layouts and their sign-off.

Not run here: the loop check with ``--sign -1`` before the level (the sign check after it: 2,256
and 2,436 of 8,428 miss), and any layout of the first version beyond the two that failed.
