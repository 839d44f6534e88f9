R16: where release 2.0's IR drop and power figures come from
=============================================================

No run was made for this record. It is an analysis of the reports that runs R8, R14 and R15 left,
made with small scripts over their files, and nothing was rebuilt. We read R8's sign-off folder
``build/signoff/conchos_pcd/`` (kept from its clone of d29845f), R14's
``build/signoff/conchos_pcd_1g/`` and R15's ``build/signoff/conchos_pcd/``,
``build/signoff/conchos_pcd_eco/`` and ``build/signoff/conchos_pcd_1g/``. In each we read
``report.json``, ``ir/VDD.log`` and ``ir/VSS.log``, the solver scripts ``ir/VDD.tcl`` and
``ir/VSS.tcl`` (feed points, layer resistances and the power given to every instance),
``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv`` and the matching ``current.csv`` files,
``power/instances.tsv``, ``power/macro0.lib`` and ``power/macro1.lib``, and
``activity/activity.tcl``. We also compared the special nets of ``build/final/conchos_pcd.def``
and ``build/grade1g/final/conchos_pcd.def``.

The grade's IR drop
-------------------

R8 and R14 solved the same problem apart from the loads. Both fed each net at the same 66 boxes of
0.544 x 0.544 um on M7, with the same layer resistances, and the special nets of the two DEFs are
the same line for line (71,215 lines). Both took their power from the run ``test=workload`` in mode
func at TT, with the same SRAM Liberty files. The grade's SRAMs draw 6% more, because its limits
give them 1.6 and 3.2 mW where release 1.0's give 1.5 and 3.0 mW, and its standard cells draw what
release 1.0's do. The reports name where each worst drop sits:

.. code-block:: text

   R8   drop/VDD   0.65029 % (at most 3), 4.55 mV at clkbuf_1_1__f_clk_smp_ungated_23880 (249.21, 75.33)
   R8   drop/VSS   0.65771 % (at most 3), 4.6 mV at clk_smp_trunk_east3877 (248.508, 44.28)
   R14  drop/VDD   0.57814 % (at most 3), 4.05 mV at u_cap.u_buf_s0_p0_h0.u_ram (10.52, 65.568)
   R14  drop/VSS   0.518 % (at most 3), 3.63 mV at clk_smp_trunk_east4709 (248.508, 44.28)

Three of the four points lie on the last few microns of the correlator's rows west of
``u_cor.u_lib_lo``. The M1 and M2 rails of those rows run from x = 126.900 to 249.912 um, but the
last M5 strap with a via stack down to them stands at x = 245.652 (VDD) and 245.460 (VSS). The next
M5 straps belong to the SRAM's own grid from x = 252.864 on and do not touch the rails. A cell on
the last 4.3 um of such a row therefore draws its current along two rails 0.018 um wide, and one
or two clock buffers there add 2.0 to 2.7 mV to the drop by the via stack.

The clock stage always puts ``clk_smp_trunk_east`` there. Its x (the root plus ``TRUNK_PITCH``)
falls on the library SRAM, and ``clear_x`` in ``flow/cts.tcl`` moves any trunk or tap buffer that
falls on an SRAM to the nearer side of its keep-out, here 2 um short of its west edge. In R8 the
second ungated tap ``clk_smp_ungated_2`` stood at the same x (247.91 um), so it and two of its
delay buffers shared VSS rail y = 44.28 with the trunk buffer, and the tree builder put the
BUFx16f ``clkbuf_1_1__f_clk_smp_ungated_2`` at the end of VDD rail y = 75.33. In R14 that tap
stands at x = 305.3 um, east of the library SRAMs, where the rails are fed, so the trunk buffer is
alone on its rail end and no VDD rail end carries more than its 18.3 uW:

.. code-block:: text

   rail          run  by the via stack   worst on the rail end                      load on the rail end
   VSS y=44.28   R8   1.93 mV            4.60 mV clk_smp_trunk_east                 28.6 uW (trunk 13.8, tap 12.3, 2 delay buffers)
   VSS y=44.28   R14  1.63 mV            3.63 mV clk_smp_trunk_east                 18.3 uW (trunk alone)
   VDD y=75.33   R8   2.41 mV            4.55 mV clkbuf_1_1__f_clk_smp_ungated_2    18.9 uW
   VDD y=75.33   R14  2.00 mV            2.02 mV (no clock buffer)                  0.3 uW

Away from these rail ends the grade's drop is the larger one, in step with its SRAM current. The
worst point elsewhere is the north-west capture SRAM in all four cases. Each SRAM's current enters
its grid through the M4 to M5 vias over it (2.457 mA per 256x64 in R8, 2.600 mA in R14, summed
from ``current.csv``), and its node's drop rose by 5.8% on both nets.

.. list-table:: Static IR drop, R8 (release 1.0) against R14 (release 2.0)
   :header-rows: 1

   * - Figure
     - R8
     - R14
   * - feed points, grid, layer resistances
     - 66 + 66 on M7, release 1.0's grid
     - the same boxes, same special nets
   * - power given to the solver (``Total power`` in ``ir/VDD.log``)
     - 22.44 mW, 32.05 mA a rail
     - 23.68 mW, 33.83 mA a rail
   * - SRAMs
     - 20.77 mW, 29.66 mA
     - 22.01 mW, 31.44 mA
   * - standard cells
     - 1.67 mW, 2.39 mA
     - 1.67 mW, 2.38 mA
   * - each 256x64 and 256x128 SRAM
     - 1.720 and 3.503 mW
     - 1.820 and 3.724 mW
   * - worst drop, VDD
     - 4.55 mV (0.65%), clock buffer on a rail end
     - 4.05 mV (0.58%), ``u_cap.u_buf_s0_p0_h0.u_ram``
   * - worst drop, VSS
     - 4.60 mV (0.66%), ``clk_smp_trunk_east`` with 28.6 uW on its rail end
     - 3.63 mV (0.52%), ``clk_smp_trunk_east`` alone, 18.3 uW
   * - worst drop away from the rail ends, VDD and VSS
     - 3.83 and 2.28 mV (``u_cap.u_buf_s0_p0_h0.u_ram``)
     - 4.05 and 2.42 mV (the same SRAM)
   * - average drop, VDD and VSS
     - 0.832 and 0.596 mV
     - 0.871 and 0.624 mV

So the grade's worst figures are lower only because R8's were set by clock buffers on rail ends
that R14 does not have there. The estimate of 0.69% and 0.70% in the Conchos-PCD plan and
specification (section The slot) scaled R8's rail-end figures and does not describe the grid. R15 repeated both results exactly: release 1.0's final DEF
is R8's (same SHA-256) and its solver scripts equal R8's but for folder names, which gave 0.65% and
0.66% at the same two instances, and release 1.1 gave the same figures with 0.07 uW more cell
power. R15's grade scripts and voltage files equal R14's.

The grade's power figures
-------------------------

The sign-off's power check adds each SRAM's figure from the limits to what the SRAM's Liberty view
gives on the workload (``macro_mw``, "added to each instance of this macro" in
``signoff help layout``), and the IR check loads each SRAM with that sum. The 19.2 mW from the
limits lie in none of the internal, switching and leakage groups of ``report.json``, only in
``macro_power_mw`` and ``power_mw``. Both releases read the kit's ``fakeram_256x64`` and
``fakeram_256x128`` Liberty from ``$FLOW_HOME/platforms/asap7/lib/NLDM``. The sign-off's copies in
``power/`` differ from them only in the timing type of the read arc, and the two R8 and R14 copies
are the same files. Both views give 1.345 pJ for each clock edge, rising and falling, 0.013 pJ for
each signal pin transition and 128.9 uW of leakage, whatever the size.

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - Part
     - R8
     - R14
     - Source
   * - SRAM figures of the limits
     - 18.00
     - 19.20
     - ``macro_mw`` of ``signoff/conchos_pcd.limits.toml`` (1.5, 3.0) and
       ``signoff/conchos_pcd_1g.limits.toml`` (1.6, 3.2), 8 and 2 instances
   * - SRAM clock and pin energy (internal)
     - 1.473
     - 1.517
     - ``power/instances.tsv``: 91.2 uW per 256x64 and 393.9 uW per 256x128 in R14, from clocks
       that toggle 6.75e7 and 2.93e8 times a second in ``activity/activity.tcl``
   * - SRAM leakage
     - 1.289
     - 1.289
     - 10 x 128.9 uW, ``cell_leakage_power`` of both views
   * - SRAM output nets (switching)
     - 0.003
     - 0.003
     - ``power/instances.tsv``
   * - SRAMs in all
     - 20.77
     - 22.01
     - ``macro_power_mw`` in ``report.json``
   * - standard cells
     - 1.674
     - 1.669
     - ``power/instances.tsv``: internal 1.214, switching 0.407, leakage 0.049 in R14
   * - total
     - 22.44
     - 23.68
     - ``power_mw`` in ``report.json``, ``Total power 2.37e-02 W`` in ``ir/VDD.log``

The 1.34 mW of leakage in R14 are 1.29 mW of SRAM views and 0.05 mW of cells. Of the 1.24 mW that
the grade adds, 1.20 mW come from the limits' SRAM figures and 0.04 mW from the SRAM views,
mostly the library SRAMs' clocks. The cells draw no more at the faster clock. The workload sends
its pulses at the same rate in time at either period (``pulse_present`` toggles 114,021 and
114,394 times a second, and the run lasts 140.3 and 139.9 us), so the gated logic does about the
same work a second. Only the free-running clock edges rise (1.87e9 to 2.00e9 a second), and the
grade's tree draws less (clock power 0.649 to 0.603 mW).

Not checked
-----------

No IR solve was run with the rail-end buffers moved or a via stack added, so the rail-end cause
rests on the voltage and current files and the special nets, not on a rerun. The solver's own
rule for attaching a cell to its rail node was not read. We did not settle whether the
specification's 1.5 and 3 mW were meant as an SRAM's whole power, in which case the views' 2.8 mW
are counted on top of it. The other rail ends beyond a via stack carry at most 4.6 uW on one rail
in either layout and were not examined further. Current density was not judged, and release
1.1's folder was compared on its IR and power figures only.
