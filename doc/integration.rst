=============================
Conchos-PCD integration notes
=============================

Conchos-PCD goes to chip integration as one hard block, ``conchos_pcd``, which fills the strip
between the channelizer and the pulse descriptor processor of one receive channel. The analyzer
has four channels and places one block in each. The block is a flat ASAP7 layout with ten SRAM
macros and 32 correlator lanes (64 in release 5.0), and the layout of the signing run R8 holds
53,715 placed cells.
Its design and the derivation of its floorplan are in the Conchos-PCD plan and specification, and
what is seen at its ports and registers is in the Conchos-PCD interface specification.
Coordinates below are in um from the die's south-west corner, and positions and figures come from
run R8 unless a row says otherwise. Every release was laid out again in run R38, with the same
floorplans, pins, grids and flow, after timing recovery gained its signal level (R37), signed off
there, and rebuilt and signed off by ``make signoff`` from a clean checkout in R39. The sign-off
figures of the current layouts are in the README's release table. The placed and per-path figures
below come from the runs that they name, on the earlier layouts, and were not measured again.


Outline
=======

The die is 354.240 x 88.560 um (31,371.5 um2), exactly 4:1, and the core is inset by 2.16 um on
every side (349.920 x 84.240 um, 312 rows of 0.27 um). Standard cells and macros fill 53.11% of
the core at the floorplan, before placement adds buffers and spare cells. The core height is the
smallest on the 2.16 um step of rows and M4 pitches that holds the 84 um library SRAMs. The outline
is fixed by ``DIE_HEIGHT`` and ``CORE_MARGIN`` in ``flow/config.mk``.

Releases 1.0, 1.1 and 2.0 fit this slot. Release 3.0, the compact derivative, has release 2.0's
function and clock and fits the shorter strip of the analyzer's derivative floorplan, between the
same neighbours. Section Release 3.0, the compact derivative gives its outline, pins and feed.
Release 4.1 fits the same strip with three 256x256 SRAMs in place of the ten (section Release 4.1,
the wide-memory derivative). Release 5.0 goes back to release 1.0's slot and pins with 64
correlator lanes (section Release 5.0, the 64-lane derivative), and release 5.1 is release 5.0
with the MIN_PEAK register, a drop-in for it (section Release 5.1, the minimum peak).

.. list-table:: Releases and strips
   :header-rows: 1
   :widths: 14 14 36 36

   * - Release
     - ``clk_smp``
     - Strip
     - Die and core (um)
   * - 1.0, 1.1
     - 937.5 MHz
     - release 1.0's slot
     - 354.240 x 88.560, core 349.920 x 84.240
   * - 2.0
     - 1.0 GHz
     - release 1.0's slot
     - 354.240 x 88.560, core 349.920 x 84.240
   * - 3.0
     - 1.0 GHz
     - derivative strip
     - 292.032 x 88.560, core 287.712 x 84.240
   * - 4.1
     - 1.0 GHz
     - derivative strip
     - 292.032 x 88.560, core 287.712 x 84.240
   * - 5.0, 5.1
     - 937.5 MHz
     - release 1.0's slot
     - 354.240 x 88.560, core 349.920 x 84.240

The north edge abuts the channelizer and the south edge the pulse descriptor processor. The
register fabric and the test controller connect on the east edge, and nothing connects on the
west edge. The block uses every metal up to M7, for signals and for its supply pins, so chip
routing can cross it on M8 and above only.

.. list-table:: Macros
   :header-rows: 1
   :widths: 34 22 14 30

   * - Instance
     - Master
     - Orientation
     - Lower-left (um)
   * - ``u_cap.u_buf_s0_p0_h0.u_ram``
     - ``fakeram_256x64``
     - MY
     - 2.16, 44.40
   * - ``u_cap.u_buf_s1_p0_h0.u_ram``
     - ``fakeram_256x64``
     - MY
     - 2.16, 2.16
   * - ``u_cap.u_buf_s0_p1_h0.u_ram``
     - ``fakeram_256x64``
     - R0
     - 38.88, 44.40
   * - ``u_cap.u_buf_s1_p1_h0.u_ram``
     - ``fakeram_256x64``
     - R0
     - 38.88, 2.16
   * - ``u_cap.u_buf_s0_p0_h1.u_ram``
     - ``fakeram_256x64``
     - MY
     - 71.28, 44.40
   * - ``u_cap.u_buf_s1_p0_h1.u_ram``
     - ``fakeram_256x64``
     - MY
     - 71.28, 2.16
   * - ``u_cap.u_buf_s0_p1_h1.u_ram``
     - ``fakeram_256x64``
     - R0
     - 108.00, 44.40
   * - ``u_cap.u_buf_s1_p1_h1.u_ram``
     - ``fakeram_256x64``
     - R0
     - 108.00, 2.16
   * - ``u_cor.u_lib_lo.u_ram``
     - ``fakeram_256x128``
     - R0
     - 252.07, 2.40
   * - ``u_cor.u_lib_hi.u_ram``
     - ``fakeram_256x128``
     - MY
     - 268.87, 2.40

The 256x64 macros are 16.72 x 42.0 um and the 256x128 macros 16.72 x 84.0 um. Their pins are on
M4, on the west edge at R0 and on the east edge at MY, and they block M1 to M4 over their whole
area.


Power grid and feed
===================

The block's grid has rails on M1 and M2 along every cell row, M5 and M6 straps at a pair pitch of
5.4 um, and a macro grid of M5 straps over each SRAM. Its supply pins are M7 straps over the whole
core height (y = 2.151 to 86.409), each 0.544 um wide, with VSS and VDD 1.088 um apart centre to
centre and each net at a pitch of 10.8 um.

.. list-table:: Supply pins, M7 straps
   :header-rows: 1
   :widths: 12 12 76

   * - Net
     - Straps
     - Centre lines (um)
   * - VSS
     - 33
     - x = 4.160 + 10.8 k, k = 0 to 32 (4.160 to 349.760)
   * - VDD
     - 33
     - x = 5.248 + 10.8 k, k = 0 to 32 (5.248 to 350.848)

The chip's power plan is not known yet, so the block assumes one. The chip's M8 straps are taken
as horizontal, VDD and VSS alternating 20 um apart, so that each net repeats every 40 um. The
first VDD strap lies 10 um above the die's south edge and the first VSS strap 30 um above it.
Over the block that puts VDD straps at y = 10 and 50 um and VSS straps at y = 30 and 70 um. The
block is fed only where these straps cross its M7 straps of the same net, taken at the centre
lines, which gives 66 VDD points and 66 VSS points (33 straps of each net at two heights). The
chip places the V7 cuts at these crossings. ``make power-sources`` writes them into the sign-off
configuration from the final DEF.

The block's static IR-drop check feeds its grid at exactly these 132 points and nowhere else. If
the chip's straps turn out different, the feed points change and the check must be run again.
The limit is 3% of the supply per rail, and it is the block's share from its M7 pins down to the
cells. The chip's own drop down to its M8 straps comes on top and must fit the chip's budget.

.. list-table:: Loads for the IR-drop check
   :header-rows: 1
   :widths: 40 20 40

   * - Load
     - Power
     - Source
   * - each ``fakeram_256x64`` (8)
     - 1.5 mW on top of its Liberty power (1.72 mW in R8)
     - the specification's figure, which the sign-off command adds to what the SRAM's Liberty
       view gives on the workload run at TT
   * - each ``fakeram_256x128`` (2)
     - 3 mW on top of its Liberty power (3.50 mW in R8)
     - the same
   * - standard cells
     - from the workload run
     - the sign-off command's power check, at TT

In the signing run R8 the sign-off command's static check, fed at these 132 points with the
standard cells' power from the workload run at TT (22.44 mW in all, 20.77 mW of it in the SRAMs),
gave a worst drop of 0.65% on VDD (4.55 mV) and 0.66% on VSS (4.60 mV). Of the SRAMs' power,
18.0 mW are the specification's figures and 2.77 mW come from their Liberty views, mostly leakage
and clock energy (run record R16).


Pins
====

There are 319 signal pins. North and south pins are on M5 and east pins on M4, following the
preferred directions. Each pin sits in a region set by the floorplan, and the placer packs the
pins of a region, so exact positions come from the hand-off LEF. The floorplan stops when a pin
leaves its edge or layer.

.. list-table:: Pins by side (positions of run R8)
   :header-rows: 1
   :widths: 12 8 36 44

   * - Side
     - Layer
     - Ports
     - Region (um)
   * - north, y = 88.56
     - M5
     - ``s_axis_tdata[63:0]``
     - over the west SRAM pair, x = 2.16 to 55.60 (29.96 to 36.40)
   * - north
     - M5
     - ``s_axis_tdata[127:64]``
     - over the east SRAM pair, x = 71.28 to 124.72 (90.64 to 103.40)
   * - north
     - M5
     - ``s_axis_tvalid``, ``s_axis_tlast``
     - over the strip between the pairs, x = 57.76 to 69.12 (68.94 and 69.04)
   * - north
     - M5
     - ``pulse_present``
     - x = 127.88, directly above the capture gate
   * - south, y = 0
     - M5
     - ``clk_smp``
     - x = 177.13, the midpoint
   * - south
     - M5
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - under the report unit, x = 331.15 to 352.08 (331.21 to 337.45)
   * - east, x = 354.24
     - M4
     - ``clk_reg``, ``scan_clk``, ``rst_smp_n``, ``rst_reg_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``,
       ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - anywhere on the edge (y = 0.78 to 87.76)

Every output and most inputs have a buffer next to their pin. Some inputs reach their first
buffer over a long wire, and the Liberty model's pin capacitance gives that load (run R22, SS,
fF). The constraints assume that every input
is driven by a ``BUFx4_ASAP7_75t_L`` and that every output drives 5 fF, and the models are aligned
to the block for that driver (section Liberty models). The test inputs ``scan_mode`` and
``scan_en`` drive buffer trees and are listed for their load only.

.. list-table:: Inputs with more than 2 fF of pin capacitance (run R38)
   :header-rows: 1
   :widths: 14 86

   * - Release
     - Inputs (fF)
   * - 1.0
     - ``scan_in[5]`` 22.2, ``scan_in[3]`` 21.6, ``scan_in[6]`` 21.6, ``scan_in[2]`` 21.5,
       ``scan_in[4]`` 21.2, ``scan_in[1]`` 17.9, ``reg_we`` 13.5, ``reg_addr[8]`` 12.7,
       ``reg_addr[5]`` 12.5, ``reg_addr[9]`` 12.3, ``reg_addr[4]`` 12.1, ``reg_addr[10]`` 12.0,
       ``reg_wdata[7]`` 11.8, ``reg_addr[0]`` 11.7, ``reg_addr[13]`` 11.5, ``reg_addr[3]`` 11.0,
       ``reg_addr[7]`` 10.9, ``reg_addr[6]`` 10.7, ``reg_addr[2]`` 10.5, ``reg_addr[11]`` 10.3,
       ``reg_req`` 10.2, ``reg_wdata[6]`` 9.6, ``reg_addr[12]`` 9.4, ``reg_wdata[1]`` 9.4,
       ``reg_addr[1]`` 8.9, ``reg_wdata[5]`` 7.5, ``reg_wdata[0]`` 7.5, ``reg_wdata[4]`` 6.3,
       ``reg_wdata[13]`` 5.8, ``scan_in[7]`` 5.1, ``scan_mode`` 22.4, ``scan_en`` 2.3
   * - 1.1
     - ``scan_in[5]`` 22.2, ``scan_in[3]`` 21.7, ``scan_in[6]`` 21.6, ``scan_in[2]`` 21.5,
       ``scan_in[4]`` 21.2, ``scan_in[1]`` 17.9, ``reg_we`` 13.5, ``reg_addr[8]`` 12.7,
       ``reg_addr[5]`` 12.5, ``reg_addr[9]`` 12.3, ``reg_addr[4]`` 12.1, ``reg_addr[10]`` 12.0,
       ``reg_wdata[7]`` 11.8, ``reg_addr[0]`` 11.7, ``reg_addr[13]`` 11.5, ``reg_addr[3]`` 11.0,
       ``reg_addr[7]`` 10.9, ``reg_addr[6]`` 10.7, ``reg_addr[2]`` 10.5, ``reg_addr[11]`` 10.3,
       ``reg_req`` 10.2, ``reg_wdata[6]`` 9.6, ``reg_addr[12]`` 9.4, ``reg_wdata[1]`` 9.4,
       ``reg_addr[1]`` 8.9, ``reg_wdata[5]`` 7.5, ``reg_wdata[0]`` 7.5, ``reg_wdata[4]`` 6.2,
       ``reg_wdata[13]`` 5.8, ``scan_in[7]`` 5.1, ``scan_mode`` 31.5, ``scan_en`` 2.3
   * - 2.0
     - ``scan_in[3]`` 25.4, ``reg_addr[9]`` 15.6, ``scan_in[9]`` 15.5, ``reg_addr[0]`` 13.5,
       ``reg_addr[3]`` 13.1, ``reg_we`` 12.7, ``reg_addr[8]`` 12.7, ``reg_addr[4]`` 12.1,
       ``scan_in[4]`` 12.1, ``reg_addr[5]`` 11.3, ``reg_addr[6]`` 10.6, ``reg_addr[2]`` 10.6,
       ``reg_addr[7]`` 10.1, ``reg_wdata[0]`` 9.8, ``scan_in[7]`` 8.9, ``scan_in[6]`` 8.3,
       ``reg_req`` 6.6, ``scan_in[8]`` 6.1, ``scan_in[10]`` 3.1, ``scan_mode`` 15.1, ``scan_en``
       12.3
   * - 3.0
     - ``scan_in[1]`` 29.6, ``scan_in[12]`` 24.6, ``scan_in[2]`` 23.2, ``scan_in[3]`` 19.9,
       ``scan_in[0]`` 18.8, ``scan_in[5]`` 13.1, ``scan_in[6]`` 11.5, ``scan_in[4]`` 11.3,
       ``scan_in[7]`` 11.1, ``scan_in[9]`` 10.1, ``reg_req`` 8.9, ``reg_wdata[3]`` 6.5,
       ``scan_in[15]`` 4.2, ``scan_mode`` 19.9, ``scan_en`` 18.2
   * - 4.1
     - ``s_axis_tlast`` 3.7, ``s_axis_tdata[15]`` 2.7, ``s_axis_tdata[40]`` 2.7, ``s_axis_tvalid``
       2.5, ``s_axis_tdata[16]`` 2.5, ``s_axis_tdata[5]`` 2.4, ``s_axis_tdata[51]`` 2.3,
       ``s_axis_tdata[59]`` 2.3, ``s_axis_tdata[57]`` 2.3, ``s_axis_tdata[50]`` 2.3,
       ``s_axis_tdata[8]`` 2.2, ``s_axis_tdata[61]`` 2.2, ``s_axis_tdata[27]`` 2.2,
       ``s_axis_tdata[53]`` 2.2, ``s_axis_tdata[10]`` 2.1, ``s_axis_tdata[49]`` 2.1, ``clk_smp``
       2.1, ``s_axis_tdata[32]`` 2.1, ``s_axis_tdata[41]`` 2.0, ``s_axis_tdata[42]`` 2.0,
       ``s_axis_tdata[39]`` 2.0
   * - 5.0, 5.1
     - none

The chip sizes its drivers from these loads. Every other input is below 2 fF.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 18 52

   * - Clock
     - Frequency
     - Pin
     - Root
   * - ``clk_smp``
     - 937.5 MHz
     - south midpoint
     - ``u_clk.u_mux_smp`` next to the pin (AO22 at 177.12, 2.16), selects scan_clk when
       ``scan_mode`` is high
   * - ``clk_reg``
     - 125 MHz
     - east edge
     - ``u_clk.u_mux_reg`` by the east edge (AO22 at 351.43, 23.22), selects scan_clk when
       ``scan_mode`` is high
   * - ``scan_clk``
     - 100 MHz
     - east edge
     - both root muxes, shift mode only

clk_smp and clk_reg are asynchronous to each other. Each root mux is an inverter and an AO22 cell
with no glitch protection, so ``scan_mode`` must change only while clk_smp, clk_reg and scan_clk
are stopped. Both functional clocks must run whenever a reset is applied, since every flop has a
synchronous reset.

Trunk plan
----------

The clk_smp tree is planned by hand down to the regional gates and built by the tree builder
below them. Every cell named below is placed by script at the clock stage and then fixed. The
positions are lower-left corners in um from run R8.

.. image:: clock_tree.png
   :width: 100%
   :alt: clk_smp network of run R8, trunk along the centre line and the sinks coloured by region

.. list-table:: clk_smp trunk (run R8)
   :header-rows: 1
   :widths: 30 22 18 30

   * - Cell
     - Type
     - Position
     - Drives
   * - ``clk_smp_pin``
     - BUFx6f SLVT
     - 177.13, 2.16
     - the root mux, from the pin
   * - ``u_clk.u_mux_smp`` (INVx2, AO22x2)
     - SLVT
     - 177.12, 2.16
     - the centre trunk buffer
   * - ``clk_smp_trunk``
     - BUFx16f SLVT
     - 177.12, 44.28
     - the west and east trunk buffers, the trec and slc gates, ungated tap 1
   * - ``clk_smp_trunk_west``
     - BUFx16f SLVT
     - 97.12, 44.28
     - the cap gate
   * - ``clk_smp_trunk_east``
     - BUFx16f SLVT
     - 247.91, 44.28
     - the cor gate, ungated tap 2
   * - ``clk_smp_ungated_1``
     - BUFx12f SLVT
     - 164.79, 44.28
     - the enable registers and the other ungated flops near the centre, behind 9 BUFx2 LVT
       delay buffers
   * - ``clk_smp_ungated_2``
     - BUFx12f SLVT
     - 247.91, 44.28
     - the clk_smp side of the control unit by the east edge, behind 5 BUFx2 delay buffers
       (4 LVT, 1 SLVT)

The rise from the root mux and the runs along the centre line (y = 44.28, in the 0.24 um gap
between the stacked capture SRAMs) are routed on M5 to M7 with a double-width, double-spacing
rule, the long runs on M6. The upper levels of the regional trees are held to the same layers.
Each regional gate hangs from the trunk buffer nearest to it along the strip.

.. list-table:: Regional gates (run R8)
   :header-rows: 1
   :widths: 24 18 18 20 20

   * - Gate
     - Position
     - Takes the trunk at
     - Delay buffers ahead
     - SRAM clock buffers
   * - ``u_clk.u_gate_cap`` (ICGx2 SLVT)
     - 127.87, 44.28
     - ``clk_smp_trunk_west``
     - none
     - 8, BUFx12f SLVT, one beside each capture SRAM's clock pin
   * - ``u_clk.u_gate_trec``
     - 153.14, 44.28
     - ``clk_smp_trunk``
     - 1 BUFx2 RVT
     - none
   * - ``u_clk.u_gate_slc``
     - 194.02, 44.28
     - ``clk_smp_trunk``
     - 1 BUFx2 RVT
     - none
   * - ``u_clk.u_gate_cor``
     - 287.87, 44.28
     - ``clk_smp_trunk_east``
     - none
     - 2, BUFx12f SLVT, at the library SRAMs' clock pins (252.08 and 285.57, 85.98)

The tree builder would put the SRAMs on a tree of their own, so their clock pins are taken off
the gated nets during tree synthesis. Each SRAM then gets its own buffer at its clock pin, fed from
the net that feeds the nearest leaf driver of its region, so that it is clocked with the registers
around it. Delay buffers ahead of a gate or tap are added until each group's latest sink is within
8 ps of the latest sink of the whole tree, on global-route parasitics, and the first one is then
trimmed by threshold voltage. In R8 the correlator set that latest sink, so the cap and cor gates
need no delay buffer.

scan_clk enters by the east edge and reaches the clk_smp root mux through two BUFx12f SLVT
repeaters (235.30, 9.09 and 293.47, 16.02). Eight BUFx2 delay buffers (6 LVT, 2 SLVT) ahead of
the clk_reg mux's scan input at (351.43, 23.22) line the clk_reg trunk up with the clk_smp trunk in
shift mode, and the functional clk_reg path does not pass them. clk_reg's own tree below its root
mux is left to the tree builder.

Insertion delay and skew
------------------------

``make clock-checks CHECK_STAGE=final`` reports the insertion delay to every flop and SRAM clock
pin by region, at SS and FF in both modes, from the final layout and its extracted parasitics.
Arrivals are derated, and skew is the latest late arrival minus the earliest early one, less the
pessimism of the path that the two share. The figures below come from the signing run R8
(``build/final/clock_report.txt``). The limits are 350 ps of insertion in func mode and 80 ps of
skew in both modes. In shift mode the trunks count from the ``scan_clk`` port, whose run from the
east edge to the root mux adds to every insertion delay, and its insertion is listed rather than
judged.

.. list-table:: clk_smp insertion delay and skew by region, run R8 (ps)
   :header-rows: 1
   :widths: 14 10 10 10 10 10 10 10 10

   * - Group
     - Sinks
     - func SS
     - skew
     - func FF
     - skew
     - shift SS
     - shift FF
     - skew SS, FF
   * - cap
     - 2,205
     - 230.9 to 285.0
     - 29.5
     - 147.3 to 185.5
     - 23.8
     - 288.6 to 349.6
     - 186.5 to 229.1
     - 29.5, 23.8
   * - trec
     - 895
     - 239.5 to 286.1
     - 19.7
     - 145.3 to 172.6
     - 12.3
     - 297.2 to 350.8
     - 184.5 to 216.3
     - 19.7, 12.3
   * - slc
     - 1,660
     - 233.9 to 282.9
     - 22.7
     - 142.7 to 170.7
     - 13.4
     - 291.6 to 347.5
     - 181.9 to 214.3
     - 22.7, 13.4
   * - cor
     - 3,539
     - 235.2 to 290.3
     - 34.5
     - 147.9 to 183.4
     - 23.1
     - 292.9 to 354.9
     - 187.1 to 227.1
     - 34.5, 23.1
   * - ungated
     - 47
     - 245.3 to 294.1
     - 37.3
     - 147.7 to 175.3
     - 20.9
     - 302.9 to 358.8
     - 186.8 to 219.0
     - 37.3, 20.9
   * - all
     - 8,346
     - 230.9 to 294.1
     - 51.7
     - 142.7 to 185.5
     - 36.0
     - 288.6 to 358.8
     - 181.9 to 229.1
     - 51.7, 36.0
   * - clk_reg (listed)
     - 782
     - 160.8 to 196.4
     - 20.2
     - 105.6 to 127.5
     - 12.3
     - 297.5 to 351.7
     - 182.1 to 213.5
     - 20.2, 12.3

The latest sink at SS is 294.1 ps, 55.9 ps inside the limit. In R6 the capture gate stood at the
north edge of the strip between the capture pairs, its tree ran back east to the slot records,
and the latest sink was 326.6 ps with 65.9 ps of skew. The clock stage's own report
(``build/cts/cts.txt``) lists every trunk, delay and SRAM buffer with its position.

Modes and constraints
=====================

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 24 26 40

   * - Mode
     - File
     - Case analysis
     - Clocks
   * - ``func``
     - ``constraints/func.sdc``
     - ``scan_mode`` 0, ``scan_en`` 0
     - clk_smp and clk_reg. scan_clk is not defined.
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``scan_mode`` 1
     - scan_clk, through both root muxes to every flop. clk_smp and clk_reg are not defined.
       ``scan_en`` is free, so shift and capture are both timed.

Both files read ``constraints/common.sdc``, which holds the port drivers and loads, the 5%
derates (10% on the SRAMs, whose timing view is typical only), the uncertainty of 32 ps for setup
and 8 ps for hold, and the reset bounds. The transfers between clk_reg and clk_smp are bounded to
one clk_smp period without clock latency, and hold is not checked on them, because their data
stays still while the synchronized request or acknowledge acts on it. No other exception is set.

Port delays count from the mean arrival of the port's clock at the block's registers, which the
files take from the ``at_mean_arrival`` procedure of the sign-off installation. Before the tree
this is the clock alone. Once the tree is built it is the register clock pin nearest the mean,
and every clk_smp port register must sit within 53 ps of it. So the chip must present a north input
no later than 427 ps after the mean clk_smp arrival inside the block, and it may change it from
that arrival on. An output delay of 480 ps leaves the block 1066.67 - 480 = 586.67 ps after the
mean arrival to drive its pin.

.. list-table:: Port budgets, from the mean clock arrival
   :header-rows: 1
   :widths: 34 34 32

   * - Ports
     - ``func``
     - ``shift`` (scan_clk)
   * - ``s_axis_*``, ``pulse_present``, ``rpt_ready``
     - input 427 ps max, 0 min, clk_smp
     - input 4.0 ns max, 0 min
   * - ``rpt_valid``, ``rpt_data``
     - output 480 ps max, 0 min, clk_smp
     - output 4.0 ns max, 0 min
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - input 4.0 ns max, 0 min, clk_reg
     - input 4.0 ns max, 0 min
   * - ``reg_ack``, ``reg_rdata``
     - output 4.0 ns max, 0 min, clk_reg
     - output 4.0 ns max, 0 min
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 426.7 ps max, 0 min, clk_smp
     - 4.0 ns max, 0 min
   * - ``scan_in[15]``, ``scan_out[15]``
     - 3.2 ns max, 0 min, clk_reg
     - 4.0 ns max, 0 min
   * - ``scan_en``
     - constant 0
     - input 4.0 ns max, 0 min
   * - ``scan_mode``
     - constant 0
     - constant 1
   * - ``rst_smp_n``, ``rst_reg_n``
     - no port delay, at most 1066.67 ps from the pin to the synchronizer, no hold check
     - the same

In functional mode the scan ports are timed against the trunk that their chain shifts on, with
40% of its period, because the library keeps the scan input arcs with ``scan_en`` low.


Resets
======

Both resets are active low and may be asserted and released at any time. Each feeds its own
two-flop synchronizer on its domain's root clock, and the logic behind it is reset from the
second edge after the port is first sampled low. After release, normal operation starts at the
second edge after the port is first sampled high. Both synchronized resets are held inactive
while ``scan_mode`` is high. No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_smp_n``
     - 48 clk_smp cycles (51.2 ns)
     - Clears capture, replay, the slicer, the correlator, the report FIFO, the counters and the
       code length table, and loads the reset configuration into the shadow. Every pulse not
       yet reported is lost, and the next tag is 0. The code library and the clk_reg side keep
       their contents. A register access that needs the clk_smp side waits for ``reg_ack``
       until that side is out of reset.
   * - ``rst_reg_n``
     - 6 clk_reg cycles (48 ns)
     - Clears the register port and its request to the clk_smp side, and returns the
       configuration registers to their reset values. The library staging row keeps its
       contents. The clk_smp side keeps capturing and reporting with the configuration last
       committed.

Both lengths assume that both clocks run. At power-up one pulse of 52 ns or more on both resets
together meets both. The exact effect at the ports is given in the Conchos-PCD interface
specification (section Resets).


Scan
====

The block is full scan with 16 chains, all shifted on scan_clk with ``scan_mode`` and
``scan_en`` high. Chains 0 to 14 run on the clk_smp trunk and chain 15 on the clk_reg trunk, and
each chain goes from ``scan_in[i]`` to ``scan_out[i]``. The regional clock gates are transparent
while ``scan_en`` is high. In R8 the chains on the clk_smp trunk held 555 or 556 flops and the
clk_reg chain 782, 9,118 flops in all, so a load takes 782 shift cycles. The lengths follow the
netlist, and ``make views`` writes the chain list of the final netlist
(``conchos_pcd_scan_chains.txt``, see Hand-off views).

The ASAP7 scan flop has only an inverted output, and each flop's scan input takes the QN of the
flop before, so every stage inverts. A bit reaches ``scan_out`` inverted when its chain has an
odd length (chains 1, 5, 9 and 13 in R8). The two flops of each synchronizer stay next to each
other in their chain, and no chain ends on the first stage of a synchronizer. Each ``scan_out``
passes an AND with ``scan_mode`` and a buffer, so the port reads 0 in functional mode.
``make scan-shift`` shifts a pattern through every chain of the final netlist, compares every bit
at ``scan_out`` and checks after each shift that every flop holds the bit of its place in the
chain list. It passed on the layout of run R8.


Hand-off views
==============

The views are written from the final layout into ``build/views`` and are never committed.
``make views`` builds them, and ``make signoff`` builds them from a checkout together with every
stage before them. Release 1.1's views go to ``build/release11/views``, those of the 1.0 GHz
grade to ``build/grade1g/views``, those of release 3.0 to ``build/compact/views``, those of
release 4.1 to ``build/wide/views`` and those of release 5.0 to ``build/lanes64/views``, with the
same files. Release 3.1 re-issued the views of all four releases with a Liberty model for each
mode, the block's derates in every arc and the check of each model against the block, and left
every layout as it was.

.. list-table:: Views
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents and use
   * - ``conchos_pcd.gds``
     - The merged layout of ``make gds``, for the chip's GDS. The kit has no layout for the SRAM
       macros, so the eight ``fakeram_256x64`` and two ``fakeram_256x128`` instances are empty
       cells of those names in it. The chip supplies their layout under the same cell names, as
       it supplies their LEF and Liberty views.
   * - ``conchos_pcd.lef``
     - The abstract for chip placement and routing. It holds the pins and closes M1 to M7 over the
       whole die, so the chip crosses the block on M8 and above.
   * - ``conchos_pcd.v``
     - The final netlist without taps and fillers, for chip timing, simulation and test.
   * - ``conchos_pcd_func_SS.lib``, ``conchos_pcd_func_TT.lib``, ``conchos_pcd_func_FF.lib``
     - The timing models of the functional mode at each corner.
   * - ``conchos_pcd_shift_SS.lib``, ``conchos_pcd_shift_TT.lib``, ``conchos_pcd_shift_FF.lib``
     - The timing models of the scan shift mode at each corner.
   * - ``conchos_pcd_SS.spef``, ``conchos_pcd_TT.spef``, ``conchos_pcd_FF.spef``
     - The parasitics of the final netlist. The kit has one set of extraction rules, so the three
       files are the same.
   * - ``conchos_pcd_func.sdc``, ``conchos_pcd_shift.sdc``
     - The constraints of each mode, for timing the netlist with its SPEF outside our flow.
   * - ``conchos_pcd_scan_chains.txt``
     - The scan chains in shift order, for test integration.
   * - ``liberty_vs_block_func.txt``, ``liberty_vs_block_shift.txt``
     - Each mode's models beside the block at the three corners, by port group, and
       ``ports_vs_block_func.txt`` and ``ports_vs_block_shift.txt`` with every port.
   * - ``conchos_pcd_clock_report.txt``
     - Insertion delay and skew of clk_smp by region at SS and FF in both modes, with the
       earliest and latest sink of each region.

The folder also holds the logs, the constraint copies that the models are written from
(``constraints_func_SS`` and so on), the block's port timing and port slack, and in ``models``
the models as the writer left them, the derated models, the wrapper that the models are timed in
and the list of arcs moved for each mode and corner. These are not views.

Liberty models
--------------

Each model is one cell, ``conchos_pcd``, in a library named after its mode and corner
(``conchos_pcd_func_SS`` and so on), and the chip reads the model of the mode that it times. The
functional model holds ``scan_mode`` and ``scan_en`` at 0. The shift model holds ``scan_mode`` at
1, as the shift constraints do, and leaves ``scan_en`` free: it times ``scan_in`` and ``scan_en``
against scan_clk at 100 MHz, ``scan_out`` from it, and every other data port against scan_clk as
the shift constraints give. In shift mode ``rpt_valid`` and ``reg_ack`` of every release from
1.1 on are held low and have no arc.

Every arc of every model carries the block's on-chip variation as the block's own sign-off
applies it: late derate on late arrivals and early derate on early ones, 5% on cells and wires
and 10% on the SRAMs, in the clock-to-output and clock tree delays as in the setup, hold, period
and pulse width checks. The chip must therefore put no derate on the block's instance. Where the
chip sets a derate for the whole design, it sets the instance back to 1.0 for cell delays and
cell checks, early and late (``set_timing_derate -early -cell_delay 1.0`` and so on, on the
instance). The models hold no clock uncertainty, so the chip's own uncertainty applies.

Each model starts from the timer's model writer, run in a session of its own for each mode and
corner on the final database and SPEF, with the mode's constraints less their
``set_driving_cell`` lines and with no clock uncertainty. The writer derates the checks but writes
the clock-to-output and clock tree delays underated, so a project step scales each of those tables
by the block's own derated figure over the table's figure at the constraints' slew and load. The
factors came out between 1.048 and 1.052 late and between 0.950 and 0.952 early on every
release, and a table whose factor strays more than 0.005 from the block's derate stops the step.
A second step times the model in a wrapper with the mode's own drivers and loads
(``BUFx4_ASAP7_75t_L`` on every input, 5 fF on every output) and compares each port's slack with
the block's under the same constraints. Each arc at which the two differ by 0.25 ps or more is
moved by the difference. This moves the following arcs (list in ``models/moves_func_SS.txt`` and
so on, run R22).

* The setup arcs of ``rst_smp_n`` and ``rst_reg_n``, by 145 to 310 ps. The block bounds the wire
  from each reset pin to its synchronizer to one clk_smp period without clock latency, which a
  setup arc against the clock cannot hold as written.
* The setup and hold arcs of the inputs that reach their first buffer over a long wire (section
  Pins), by up to 13.4 ps (release 1.0, ``scan_in[6]`` at SS). The timer puts such a pin's whole
  capacitance on the chip's driver, where in the block the wire's resistance shields part of it,
  so the model's data arrives too late. Unmoved, hold there was optimistic by up to 11.9 ps.
* A few shift-mode output arcs, by less than 0.5 ps.

The model's area is the die's. An output pin's capacitance is that of the block's wire from its
output buffer to the pin (up to 22.9 fF at ``scan_out``), which the timer adds to the chip's load,
and the output tables start there. The clock tree delay stands in the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, which the timer adds only to a propagated clock,
so the model is timed with the chip's propagated clocks. With an ideal clock, the model's
clock-to-output is reduced by that delay.

The port budgets of the interface count from the mean clock arrival at the block's registers,
which the SDC views pin to one register clock pin (``-reference_pin``). A chip with only the model
adds that pin's arrival to the budgets. The table gives it from the clock edge at the input of
the ``BUFx4_ASAP7_75t_L`` that the interface puts on the block's clock port, at every corner, for
the register that each release's SDC view names (run R38, early to late, ps). Release 1.1's clk_smp
figures are release 1.0's, and its clk_reg figures differ from them by 1.0 ps at most. The figures of releases 4.1 and 5.0
are in their own sections (Views and what the chip must change, runs R29 and R32).

.. list-table:: Arrival at the SDC view's reference pin
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Release
     - Clock
     - SS
     - TT
     - FF
   * - 1.0, 1.1
     - clk_smp
     - 235.8 to 276.3
     - 180.5 to 210.6
     - 151.1 to 175.7
   * - 1.0
     - clk_reg
     - 159.9 to 185.1
     - 123.1 to 142.4
     - 103.5 to 119.4
   * - 1.1
     - clk_reg
     - 160.0 to 185.0
     - 122.8 to 141.8
     - 102.8 to 118.4
   * - 1.0
     - scan_clk
     - 295.3 to 342.1
     - 226.8 to 261.8
     - 190.3 to 218.8
   * - 1.1
     - scan_clk
     - 294.9 to 342.4
     - 227.3 to 262.8
     - 191.4 to 220.5
   * - 2.0
     - clk_smp
     - 234.0 to 273.9
     - 178.1 to 207.4
     - 148.0 to 171.8
   * - 2.0
     - clk_reg
     - 147.5 to 172.8
     - 114.5 to 133.4
     - 96.9 to 112.4
   * - 2.0
     - scan_clk
     - 297.2 to 345.6
     - 228.8 to 265.0
     - 192.5 to 222.0
   * - 3.0
     - clk_smp
     - 223.8 to 261.5
     - 169.3 to 196.8
     - 139.3 to 161.5
   * - 3.0
     - clk_reg
     - 151.6 to 177.2
     - 117.6 to 136.8
     - 99.1 to 114.6
   * - 3.0
     - scan_clk
     - 278.5 to 322.8
     - 213.9 to 247.1
     - 179.3 to 206.4

Model against block
-------------------

``liberty_vs_block_func.txt`` and ``liberty_vs_block_shift.txt`` compare each model with the
routed block at SS, TT and FF. The clock rows take the model's clock pin at the constraints' slew
against the block timed as the model is written (no port drivers, no clock uncertainty):
insertion delay to the earliest and latest register and SRAM clock pin, least period, and the
pulse widths that the clock pin must give. The port rows take the worst setup and hold slack of
each port group, from the block with its SPEF and from the model in the wrapper, both with the
mode's own drivers, loads and uncertainty and with every port delay counted from the clock at its
port, so that both see the same external arrivals. Hold slack at the inputs therefore reads low by
the clock's insertion delay. Optimism is the most by which the model promises any port more than
the block gives.

``make views`` fails, and keeps the table as ``liberty_vs_block_MODE.failed.txt``, where any model
is optimistic by more than 1.0 ps at any port or clock figure, or pessimistic by more than a bound.
The bound is 0.5 ps, since the derate step makes every clock-to-output and insertion delay equal
to the block's at the constraints' slew and load, the alignment leaves every port's slack within
0.25 ps of the block's, and the writer rounds its tables to 0.01 ps. A larger difference means
that a step failed or that the layout changed under the views. The pulse widths are the
exception. The writer leaves out the clock reconvergence credit that the block gets on the part
of the clock path that both edges share, so its widths are pessimistic by that credit. The
credit is at most the spread between the late and the early derate over the whole insertion
delay, (1.05 - 0.95) / 1.05 = 9.53% of the clock's latest insertion, which is their bound.
``make view-table-control`` runs the check on the writer's own functional models, without the
derate and alignment steps, and passes only when the check fails there (run R22: optimistic by up
to 30.3 ps at the outputs, 14.9 ps in insertion delay and 244.7 ps at the resets).

The tables below give the optimism of each row for every release (run R22, ``make views`` on
commit 60e4805, ps; a dash where neither times the ports in that mode, an empty cell where the
clock does not exist in it). All four releases pass. The port figures are equal within 0.25 ps
because the alignment made them so, and they show that it did. The clock figures and the check
arcs that were not moved come from the writer and the derate step alone.

Release 1.0:

.. code-block:: text

   group                        check           | func SS     TT     FF | shift SS     TT     FF
   clk_reg clock                insertion max   |    +0.0   +0.0   +0.0 |
                                insertion min   |    +0.0   +0.0   +0.0 |
                                least period    |    +0.0   +0.0   +0.0 |
                                pulse high      |   -17.6  -13.8  -11.8 |
                                pulse low       |   -17.8  -13.8  -11.9 |
   clk_smp clock                insertion max   |    +0.0   +0.0   +0.0 |
                                insertion min   |    +0.0   +0.0   +0.0 |
                                least period    |    +0.0   +0.0   +0.0 |
                                pulse high      |   -24.8  -19.4  -15.5 |
                                pulse low       |   -26.1  -18.6  -16.2 |
   scan_clk clock               insertion max   |                       |     +0.0   +0.0   +0.0
                                insertion min   |                       |     +0.0   +0.0   +0.0
                                least period    |                       |     +0.0   +0.0   +0.0
                                pulse high      |                       |    -30.0  -23.4  -18.9
                                pulse low       |                       |    -31.4  -22.6  -19.6
   s_axis_tdata                 setup slack     |    +0.0   +0.0   +0.0 |     +0.1   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   s_axis_tvalid, s_axis_tlast  setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   +0.0   +0.0
   pulse_present                setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   +0.0   +0.0
   rpt_ready                    setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   -0.1   +0.0 |     -0.1   -0.1   +0.0
   reg_* inputs                 setup slack     |    +0.1   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   scan_in                      setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   scan_en                      setup slack     |       -      -      - |     +0.0   +0.0   +0.0
                                hold slack      |       -      -      - |     +0.0   +0.0   +0.0
   rst_smp_n, rst_reg_n         setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |       -      -      - |        -      -      -
   rpt_* outputs                setup slack     |    +0.0   +0.2   +0.0 |     +0.0   +0.1   +0.2
                                hold slack      |    +0.0   -0.2   +0.0 |     +0.0   -0.1   +0.0
   reg_* outputs                setup slack     |    +0.0   +0.2   -0.1 |     +0.0   +0.1   +0.2
                                hold slack      |    +0.0   -0.1   +0.1 |     +0.0   -0.1   +0.0
   scan_out                     setup slack     |       -      -      - |     +0.0   +0.1   +0.2
                                hold slack      |       -      -      - |     +0.0   -0.1   +0.0

Release 1.1:

.. code-block:: text

   group                        check           | func SS     TT     FF | shift SS     TT     FF
   clk_reg clock                insertion max   |    +0.0   +0.0   +0.0 |
                                insertion min   |    +0.0   +0.0   +0.0 |
                                least period    |    +0.0   +0.0   +0.0 |
                                pulse high      |   -17.6  -13.8  -11.8 |
                                pulse low       |   -17.8  -13.8  -11.9 |
   clk_smp clock                insertion max   |    +0.0   +0.0   +0.0 |
                                insertion min   |    +0.0   +0.0   +0.0 |
                                least period    |    +0.0   +0.0   +0.0 |
                                pulse high      |   -24.8  -19.4  -15.5 |
                                pulse low       |   -26.1  -18.6  -16.2 |
   scan_clk clock               insertion max   |                       |     +0.0   +0.0   +0.0
                                insertion min   |                       |     +0.0   +0.0   +0.0
                                least period    |                       |     +0.0   +0.0   +0.0
                                pulse high      |                       |    -30.0  -23.4  -18.9
                                pulse low       |                       |    -31.4  -22.6  -19.6
   s_axis_tdata                 setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   s_axis_tvalid, s_axis_tlast  setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   +0.0   +0.0
   pulse_present                setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   -0.1   +0.0
   rpt_ready                    setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   -0.1   +0.0 |     -0.1   -0.1   +0.0
   reg_* inputs                 setup slack     |    +0.1   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   scan_in                      setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   scan_en                      setup slack     |       -      -      - |     +0.0   +0.0   +0.0
                                hold slack      |       -      -      - |     +0.0   +0.0   +0.0
   rst_smp_n, rst_reg_n         setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |       -      -      - |        -      -      -
   rpt_* outputs                setup slack     |    +0.0   +0.2   +0.0 |     +0.0   +0.1   +0.2
                                hold slack      |    +0.0   -0.2   +0.0 |     +0.0   -0.1   +0.0
   reg_* outputs                setup slack     |    +0.0   +0.2   -0.1 |     +0.0   +0.1   +0.2
                                hold slack      |    +0.0   -0.1   +0.1 |     +0.0   -0.1   +0.0
   scan_out                     setup slack     |       -      -      - |     +0.0   +0.1   +0.2
                                hold slack      |       -      -      - |     +0.0   -0.1   +0.0

Release 2.0:

.. code-block:: text

   group                        check           | func SS     TT     FF | shift SS     TT     FF
   clk_reg clock                insertion max   |    +0.0   +0.0   +0.0 |
                                insertion min   |    +0.0   +0.0   +0.0 |
                                least period    |    +0.0   +0.0   +0.0 |
                                pulse high      |   -18.0  -14.0  -12.0 |
                                pulse low       |   -17.2  -13.9  -11.9 |
   clk_smp clock                insertion max   |    +0.0   +0.0   +0.0 |
                                insertion min   |    +0.0   +0.0   +0.0 |
                                least period    |    +0.0   +0.0   +0.0 |
                                pulse high      |   -24.1  -18.7  -15.8 |
                                pulse low       |   -26.1  -19.0  -15.9 |
   scan_clk clock               insertion max   |                       |     +0.0   +0.0   +0.0
                                insertion min   |                       |     +0.0   +0.0   +0.0
                                least period    |                       |     +0.0   +0.0   +0.0
                                pulse high      |                       |    -29.3  -22.7  -19.1
                                pulse low       |                       |    -30.0  -23.0  -19.2
   s_axis_tdata                 setup slack     |    +0.0   +0.0   +0.0 |     +0.1   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   s_axis_tvalid, s_axis_tlast  setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   -0.1   +0.0
   pulse_present                setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   +0.0   +0.0
   rpt_ready                    setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   -0.1   +0.0
   reg_* inputs                 setup slack     |    +0.1   +0.1   +0.0 |     +0.1   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   scan_in                      setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   scan_en                      setup slack     |       -      -      - |     +0.0   +0.0   +0.0
                                hold slack      |       -      -      - |     +0.2   +0.2   +0.2
   rst_smp_n, rst_reg_n         setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |       -      -      - |        -      -      -
   rpt_* outputs                setup slack     |    +0.0   +0.2   +0.0 |     -0.1   +0.1   +0.2
                                hold slack      |    +0.0   -0.2   +0.0 |     +0.0   -0.1   +0.0
   reg_* outputs                setup slack     |    +0.0   +0.2   +0.2 |     +0.0   +0.1   +0.2
                                hold slack      |    +0.0   -0.1   +0.1 |     +0.0   -0.1   +0.1
   scan_out                     setup slack     |       -      -      - |     +0.0   +0.1   +0.2
                                hold slack      |       -      -      - |     +0.0   -0.1   +0.0

Release 3.0:

.. code-block:: text

   group                        check           | func SS     TT     FF | shift SS     TT     FF
   clk_reg clock                insertion max   |    +0.0   +0.0   +0.0 |
                                insertion min   |    +0.0   +0.0   +0.0 |
                                least period    |    +0.0   +0.0   +0.0 |
                                pulse high      |   -15.9  -12.3  -10.4 |
                                pulse low       |   -16.7  -12.5  -10.7 |
   clk_smp clock                insertion max   |    +0.0   +0.0   +0.0 |
                                insertion min   |    +0.0   +0.0   +0.0 |
                                least period    |    +0.0   +0.0   +0.0 |
                                pulse high      |   -22.7  -17.3  -14.5 |
                                pulse low       |   -24.4  -18.0  -15.2 |
   scan_clk clock               insertion max   |                       |     +0.0   +0.0   +0.0
                                insertion min   |                       |     +0.0   +0.0   +0.0
                                least period    |                       |     +0.0   +0.0   +0.0
                                pulse high      |                       |    -27.0  -20.7  -17.3
                                pulse low       |                       |    -29.5  -21.3  -18.0
   s_axis_tdata                 setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   s_axis_tvalid, s_axis_tlast  setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   +0.0   +0.0
   pulse_present                setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   +0.0   +0.0
   rpt_ready                    setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     -0.1   -0.1   +0.0
   reg_* inputs                 setup slack     |    +0.1   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    -0.1   +0.0   +0.0 |     +0.0   +0.0   +0.0
   scan_in                      setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
   scan_en                      setup slack     |       -      -      - |     +0.0   +0.0   +0.0
                                hold slack      |       -      -      - |     +0.0   +0.0   +0.0
   rst_smp_n, rst_reg_n         setup slack     |    +0.0   +0.0   +0.0 |     +0.0   +0.0   +0.0
                                hold slack      |       -      -      - |        -      -      -
   rpt_* outputs                setup slack     |    +0.0   +0.2   +0.0 |     +0.0   +0.1   +0.0
                                hold slack      |    +0.0   -0.2   +0.0 |     +0.0   -0.1   +0.0
   reg_* outputs                setup slack     |    +0.0   +0.2   -0.1 |     +0.0   +0.1   +0.2
                                hold slack      |    +0.0   +0.1   +0.1 |     +0.0   -0.1   +0.0
   scan_out                     setup slack     |       -      -      - |     +0.0   +0.1   +0.2
                                hold slack      |       -      -      - |     +0.0   -0.1   +0.0

SDC views
---------

Each mode's SDC is the mode's own constraints as the routed block resolves them at SS, written
out with every value in place, so it reads without the sign-off installation. A port delay
counts from the clock pin of the register nearest the mean clock arrival (``-reference_pin``), so
the budgets follow the clock tree at every corner. Sign-off picks that register at each corner,
and on the layout of R6 the SS pick lay within 2.0 ps of the TT and FF means (1.5 ps for clk_smp,
1.1 ps for clk_reg and 2.0 ps for scan_clk at FF). ``make views`` reads each file back in a
session that never loads the flow's constraint procedures, checks every endpoint for a
constraint, and requires the same setup and hold slack as the mode's own constraints at every
port and path group.

The SPEF of the views is the flow's extraction, while the sign-off command extracts the layout
itself, and the slack figures elsewhere in these notes come from the sign-off command. On the
worst setup path of releases 2.0 and 3.0 (``u_trec.error_q[17]``, func, SS) the views give
+16.5 ps and +22.0 ps against sign-off's +29.7 ps and +31.6 ps, and worst hold at FF +8.8 ps
and +7.7 ps against +7.8 ps and +7.7 ps (integration trial R21). A chip that times the netlist
with the views' SPEF reproduces the views' figures, and the models follow the same extraction.

Scan chains
-----------

``conchos_pcd_scan_chains.txt`` starts each chain with a line that gives its ports, length,
trunk and whether it inverts, followed by one line for each flop from ``scan_in`` to
``scan_out``::

    chain 0 in scan_in[0] out scan_out[0] length 556 trunk clk_smp inverting 0
    0 u_cap.read_data_q[1][0][0][1]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 0 0
    1 u_cap.read_data_q[1][0][0][0]$_DFFE_PP_ SDFHx1_ASAP7_75t_R 1 1

The names are those of the flat netlist, in which dots and brackets are part of an instance name.
A flop's value is the bit that it took from SI or D, which its RTL register holds. The two last
columns are 1 where the flop holds the inverse of the bit that entered at ``scan_in``, and where
``scan_out`` shows the inverse of the flop's value. The ASAP7 scan flop has only QN, so every stage
inverts and a chain of odd length inverts from ``scan_in`` to ``scan_out`` (chains 1, 5, 9 and 13
in R8). Each chain is traced through the final netlist from its ``scan_in`` port to its
``scan_out`` port, and the list is written only when the flops met are those of the placement's
chain list in the same order, every scan flop lies on a chain, and every scan enable comes from
``scan_en``.

Rebuilding
----------

``make views`` rebuilds every view whose inputs are newer than it, and ``make lef``,
``make liberty``, ``make sdc`` and ``make view-table`` build a part. A view whose file is missing
or empty, or whose logs show an error, fails its rule and is removed, so the next run writes it
again. ``make block-views`` builds the views of the layout in ``FINAL_DIR`` alone, and each
release has its own target (``make release11-views``, ``make grade1g-views``,
``make compact-views``, ``make wide-views``, ``make lanes64-views``). In run R22 the views of all
four releases took 5.5 minutes from empty folders with three jobs of four threads. Each model
session (writer, port timing, port slack) takes 5 to 10 s, and each release writes six models.


Spare cells
===========

The block carries spare gates for metal-only changes, so that a late logic fix can be made in the
metal and via layers alone. They stand in small groups spread over every region of the strip, and
each group has its own tie-low cell, which holds every input of the group at 0 while the spares
are unused. Their outputs are left open. The spares hold no flops, since the tree builder stops on
a flop that it may not touch.

In run R8 there are 112 spare cells in 16 groups, 0.22% of the placed cells. They come in at
placement, so the starting utilization of the floorplan does not count them. Each region gets one
group for every 25 um of its width and at least two. A group is placed after global placement at
the least crowded free spot of its region near a planned point, clear of the SRAM keep-outs, and is
then legalized with the other cells. From then on every spare is fixed in place and kept from
repair and resizing, so the clock tree, routing and fill work round it.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Inputs at rest and output
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - drives the group's tie net, ``spare_<region>_<group>_tie``
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - A low, Y high
   * - ``NAND2x2_ASAP7_75t_L``
     - 1
     - A and B low, Y high
   * - ``NOR2x2_ASAP7_75t_L``
     - 1
     - A and B low, Y high
   * - ``AO22x2_ASAP7_75t_L``
     - 1
     - A1, A2, B1 and B2 low, Y low
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - A low, Y low

Every spare is named ``spare_<region>_<group>_<cell>``, for example ``spare_cor_3_nand2`` or
``spare_cap_1_inv_2``. The placement stage lists every spare with its cell, lower-left corner and
region in ``build/place/spares.txt``, and the list stays true through the later stages.

.. list-table:: Spare groups by region (run R8)
   :header-rows: 1
   :widths: 12 20 10 58

   * - Region
     - x span (um)
     - Groups
     - Lower-left corner of each group, x and y (um)
   * - cap
     - 2.16 to 124.72
     - 5
     - 24.6, 21.6; 33.3, 64.8; 59.2, 21.6; 93.7, 64.3; 102.4, 21.3
   * - trec
     - 124.72 to 181.61
     - 2
     - 132.6, 21.3; 162.9, 69.1
   * - slc
     - 181.61 to 206.53
     - 2
     - 188.8, 21.6; 193.1, 64.5
   * - cor
     - 206.53 to 331.15
     - 5
     - 214.7, 21.6; 244.9, 69.1; 244.9, 21.3; 296.5, 68.8; 322.7, 25.4
   * - rpt
     - 331.15 to 352.08
     - 2
     - 339.9, 25.6; 344.3, 64.8

In the capture region the spares lie in the pin channels and in the strip between the two SRAM
pairs, since the SRAMs fill the rest. A group is about 2.6 um long and mostly sits in one row.

A metal-only change keeps every cell where it is and rewires only:

#. Take the group nearest to the logic that changes, from ``build/place/spares.txt``.
#. Disconnect the inputs that the change needs from the group's tie net and connect them to their
   new nets. Inputs that the change does not use stay on the tie net.
#. Connect the spare's output to its loads, taking them off their old driver where needed.
#. Remove the wires of every net whose pins changed, route those nets again (global route
   incrementally, then detailed route), and write a new GDS.
#. Run the equivalence check against the changed RTL and a whole sign-off.

The kit has no 2:1 mux, so the AO22 makes one with a spare inverter of the same group. For
``Y = S ? D1 : D0``, the select S drives the inverter's A and the AO22's B2, the inverter's Y
drives A2, D0 drives A1 and D1 drives B1. An AND2 is the AO22 with B1 and B2 left on the tie net.

In R8 the equivalence check of the placed netlist and the whole sign-off passed with the spares
in the layout. No metal-only change has been tried on one yet.


ECO stage
=========

Between detailed routing and fill, ``make eco`` times the routed layout on its own extracted
parasitics in both modes at SS and FF. A scene whose worst setup or hold slack is under its margin
(``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` in ``flow/config.mk``, 0 and 7 ps), or a pin that
breaks a slew, capacitance or fanout limit, starts an incremental repair. The repair resizes cells
and adds buffers, and puts a delay cell in front of any hold end that it leaves short. Only the new
and resized cells are then legalized. The nets whose pins changed lose their wires and are routed
again by an incremental global and detailed route. The clock tree, its sinks and its nets are held
in place throughout. The stage then runs the router's check and the antenna check again, and it
fails on any violation or on a check that can't run. Where nothing misses, the routed database is
copied through unchanged. Fill and GDS (``make final``) read the ECO stage's database.

``build/eco/eco.txt`` gives the worst slack of every scene before and after the ECO, and
``build/eco/eco_changes.txt`` lists the cells added, resized or moved and the nets routed again.
In the signing run R8 the stage's extraction found the func and shift FF hold under the 7 ps
margin (+6.9 ps). It put one delay cell in front of that end and routed two nets again, which took
the worst FF hold to +9.1 ps on its extraction and +9.2 ps at sign-off.


Release 1.1
===========

Release 1.1 holds ``rpt_valid`` and ``reg_ack`` low while ``scan_mode`` is high, so that the
pulse descriptor processor and the control fabric see no report and no acknowledge from chain
data while this block is under scan test and they keep running. Functional mode is unchanged,
and ``rpt_data`` and ``reg_rdata`` are not gated. The rule, the entry rule and the exit procedure
are in the Conchos-PCD interface specification (section Scan mode and the handshakes). Release 1.0
(commit 70b290c, run R9) stays as it is and is still built by make, and release 1.1 is made from
its final database as a metal-only ECO. It has no new cell, no moved cell and no change to the
base layers, the clock tree, the pins or the outline.

The RTL change is ``eco/rtl.patch``: in the top module, ``rpt_valid`` and ``reg_ack`` are the
outputs of the report FIFO and the register port ANDed with ``~scan_mode``. ``eco/tb.patch`` and
``eco/design.patch`` add the testbench's ``scan`` run and adapt its ``gating`` run to the new
rule. ``make release11-source`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/release11/src`` and applies the three patches there, and ``make release11-synth``
synthesizes the patched RTL as the reference of the equivalence checks.

Procedure
---------

``make release11`` runs ``eco/spare_eco.tcl`` on release 1.0's final database
(``build/final/conchos_pcd.odb``) and writes ``build/release11/final``. The script:

#. reads the placement stage's spare list and keeps the groups whose first inverter and NOR2
   still hang on their tie net alone,
#. finds each port's output buffer and the driver of the buffer's input,
#. takes the pair of groups with the least total route from each driver through its group to its
   output buffer, one group for each port,
#. connects ``out = NOR2(INV(path), scan_mode)`` in front of each output buffer, so that the
   buffer still drives the pin,
#. removes the wires of every net whose pins changed and routes them again by an incremental
   global and detailed route,
#. stops if any cell was added, removed, resized or moved, or on a routing or antenna violation,
#. writes the database, DEF, netlist (without taps and fill) and SPEF, and lists the spare gates
   used and left, the nets routed again and the port slack before and after
   (``eco.txt``, ``eco_changes.txt``).

Two spare gates for each port are enough, since the NOR2 of the inverted path and ``scan_mode`` is
the AND that the rule needs, and the output buffer that already drives the pin stays in place.

The GDS is merged from the DEF as for release 1.0, and ``layers.txt`` compares the DEF with
release 1.0's section by section and lists the layers and cuts whose wires changed.
``make release11-views`` writes the hand-off views of release 1.1 into
``build/release11/views`` with release 1.0's view rules.

.. list-table:: Spare gates used (run R10)
   :header-rows: 1
   :widths: 14 24 22 40

   * - Port
     - Cells
     - Group place (um)
     - Path
   * - ``rpt_valid``
     - ``spare_rpt_1_inv_1``, ``spare_rpt_1_nor2``
     - 341.4, 26.3
     - ``rebuffer1626`` to the group and back to ``output3833`` (338.3, 2.2), about 54 um longer
   * - ``reg_ack``
     - ``spare_rpt_2_inv_1``, ``spare_rpt_2_nor2``
     - 345.7, 64.9
     - ``rebuffer1542`` (319.7, 86.1) through the group to ``output3736`` (351.6, 40.5), on the way

The NOR2s' second inputs hang on the ``scan_mode`` port net, 15.6 and 49.9 um from the pin. The
two groups keep their tie cells, second inverters, NAND2s, AO22s and buffers, and the other 14
groups are untouched, so 92 spare gates are left. Nine nets were routed again: the two path nets,
the four new nets, ``scan_mode`` and the two groups' tie nets. The router also moved the wires
of one clk_reg leaf net next to them (``clknet_leaf_124__009889_``), which put 0.3 ps on its
latest sink at SS. The changed wires lie on M1 to M7 and their cuts, and the cells, fill,
rows, pins and supply nets are release 1.0's.

Entering and leaving scan mode
------------------------------

The chip's test procedure must keep to the entry rule and the exit procedure of the interface
specification, since the gate protects the neighbours only while ``scan_mode`` is high. In
short, the pulse descriptor processor holds ``rpt_ready`` low from before the block's clocks are
held until ``scan_mode`` is high. To leave, the last load puts 0 into ``u_rpt.filled_q[0]``,
``u_ctl.ack_q`` and both stages of ``u_ctl.u_rst_smp`` and ``u_ctl.u_rst_reg``, with no capture
after it. Every chain stage inverts, so the simplest such load alternates on every ``scan_in``
and ends on 0, at least 782 shifts long, and clears every flop. With ``scan_en`` low,
``scan_clk`` held low and both resets low, ``scan_mode`` falls. Both resets then stay low for at
least 48 clk_smp and 6 clk_reg cycles counted from the restart of the clocks, and software writes
the code library, the code lengths and the configuration again, because the shifts write chain
data into the library SRAMs. In the chain list of release 1.0 the six flops are chain 9 place 143
(``filled_q[0]``), chain 15 place 433 (``ack_q``), chain 11 places 3 and 4 (``u_rst_smp``) and
chain 15 places 207 and 208 (``u_rst_reg``), counted from 0 at ``scan_in`` as in the chain
list of the hand-off views, which gives every place.

Timing
------

Port slack on the ECO's own extraction, from ``build/release11/final/eco.txt`` of run R10 (ps):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Port
     - SS setup before
     - SS setup after
     - FF setup before
     - FF setup after
     - FF hold before
     - FF hold after
   * - ``rpt_valid``
     - 245.6
     - 190.3
     - 402.2
     - 372.4
     - 114.1
     - 137.0
   * - ``reg_ack``
     - 3650.6
     - 3623.7
     - 3817.9
     - 3802.0
     - 109.9
     - 120.9

The gates add about 55 ps to ``rpt_valid`` at SS and improve hold on both ports. In shift mode
``scan_mode`` is held at 1, so both ports are constant and untimed, and in functional mode it is
held at 0, so the arcs from ``scan_mode`` are untimed too. The block's worst hold is unchanged
(+9.1 ps at FF on this extraction). The constraints are release 1.0's.

Test
----

In scan mode both ports read 0, so scan capture no longer observes stuck-at faults on the two
repair buffers in front of the spare gates, on the spare inverters, on the NOR2 outputs or on the
two output buffers. These few cells are left to functional test.

The ``scan`` run of the testbench leaves three reports waiting and a register access in flight,
stops the clocks, raises ``scan_mode``, runs three random loads with captures, and checks both
ports at both edges of every clock. Its last load is 1000 shifts ending on 0, after which both
resets run at their minimum lengths from the restart of the clocks, the library and lengths are
written again, and new traffic must give the model's reports with no repeat of an abandoned one.
The sign-off command runs it on the patched RTL and, in its gate simulation, on the synthesized
patched RTL and the ECO netlist, where the loads are real. ``make release11-scan-shift`` runs the
scan shift simulation on the ECO netlist with both ports watched at every edge in scan mode,
followed by the exit procedure with zeros in the six flops that it needs and random data
elsewhere. ``make release11-scan-control`` leaves a 1 in ``u_rpt.filled_q[0]`` and passes only
when ``rpt_valid`` then rises at the exit. ``make gating-mutants`` runs 13 mutants of the two
gates through every testbench run on the simulator, and the sign-off configuration plants ten of
them, release 1.0's top module among them, as faults that its bench must catch.


The 1.0 GHz grade
=================

Release 2.0 runs clk_smp at 1.0 GHz with release 1.1's function, ports and port budgets in
absolute time. It takes the same slot as release 1.0, with the outline, pins, pin order, M7 supply
pins and M8 feed points given above, so a channel can hold either grade without a change to the
chip's floorplan. Its netlist, placement, clock tree and wires are its own, and the chip must use
the grade's own views.

``make grade1g`` builds the grade from release 1.1's patched sources in ``build/grade1g``, and
``make grade1g-views`` writes its hand-off views to ``build/grade1g/views`` with release 1.0's view
rules. The scan chains are stitched on the grade's own placement, so the chip's patterns and the
six flops that the exit procedure of release 1.1 needs must be taken from the grade's chain list.
The test procedure itself is unchanged.

The specification gives each ``fakeram_256x64`` 1.6 mW and each ``fakeram_256x128`` 3.2 mW at
1.0 GHz (1.5 and 3 mW at 937.5 MHz). The sign-off command adds these figures to what each SRAM's
Liberty view gives on the workload run, and the IR-drop check loads each SRAM with the sum, 1.82
and 3.72 mW in R14 (1.72 and 3.50 mW in R8). Of the grade's 23.68 mW the SRAMs take 22.01 mW,
19.2 mW from the specification's figures and 2.81 mW from their views (1.29 mW of leakage and
1.52 mW of clock and pin energy). The standard cells take 1.67 mW, no more than in release 1.1,
because the workload sends its pulses at the same rate in time at either clock (run record R16).
The table gives the grade beside release 1.1, both from sign-off on the workload run at TT and
with the feed points above.

.. list-table:: Release 1.1 (run R11, the figures of R10) and release 2.0 (run R14)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - ``clk_smp``
     - 937.5 MHz
     - 1.0 GHz
   * - power on the workload at TT
     - 22.44 mW
     - 23.68 mW, 22.01 mW of it in the SRAMs, 1.34 mW leakage
   * - static IR drop, VDD and VSS
     - 0.65% and 0.66%
     - 0.58% and 0.52%
   * - worst setup (func SS) and hold (FF)
     - +41.7 and +9.2 ps
     - +29.7 and +7.8 ps
   * - clk_smp insertion and skew at SS
     - 294.1 and 51.7 ps
     - 293.6 and 59.3 ps
   * - clk_smp insertion and skew at FF
     - 185.5 and 36.0 ps
     - 180.6 and 34.5 ps
   * - ``rpt_valid`` setup at SS (output delay 480 ps)
     - +191.2 ps
     - +162.7 ps
   * - placed cells, SLVT share
     - 53,715, 3.3%
     - 55,621, 3.0%

The per-region insertion delay and skew of the grade at both corners are in its views
(``conchos_pcd_clock_report.txt``) and in the run record of R14.

The grade's IR drop reads lower than release 1.1's at more power, and run record R16 traces why.
Release 1.0's worst drops (R8, repeated by release 1.1) sit at the east end of the correlator's
rows, where the M1 and M2 rails run on past their last via stack (x = 245.65 um on VDD and
245.46 um on VSS) to x = 249.91 um at the edge of ``u_cor.u_lib_lo``. The clock stage puts
``clk_smp_trunk_east`` on that stretch in both grades. In R8 the tap ``clk_smp_ungated_2`` and a
BUFx16f of its tree stood there too, which gave 4.55 mV on VDD and 4.60 mV on VSS. In R14 that tap
stands east of the library SRAMs. The trunk buffer alone on its rail end then sets the grade's VSS
figure (3.63 mV), and its VDD figure (4.05 mV) lies at ``u_cap.u_buf_s0_p0_h0.u_ram``. Away from
the rail ends the grade's drop is the larger one, 4.05 against 3.83 mV on VDD and 2.42 against
2.28 mV on VSS at that SRAM, in step with its 6% more SRAM current. A channel that may take either
grade should therefore be planned with 0.65% on VDD and 0.66% on VSS.


Release 3.0, the compact derivative
===================================

Release 3.0 has release 2.0's function, clock (clk_smp at 1.0 GHz), ports and port budgets, laid
out in the shorter strip that the analyzer's derivative floorplan gives the demodulator, between
the same neighbours. ``make compact`` builds it in ``build/compact`` from release 1.1's patched
sources, and ``make compact-views`` writes its hand-off views to ``build/compact/views``. The
figures of this section come from its layout, run R19, and from that layout's sign-off.

Outline and pins
----------------

The die is 292.032 x 88.560 um (25,862.4 um2) and the core 287.712 x 84.240 um, 312 rows inside
2.16 um margins. The strip is 62.208 um shorter than release 1.0's slot, and only its east end
moves. The eight capture SRAMs keep release 1.0's places and orientations. The library pair is
centred on the correlator, ``u_cor.u_lib_lo`` at R0 from (203.580, 2.400) and ``u_cor.u_lib_hi`` at
MY from (220.374, 2.400). The block still closes M1 to M7, so the chip crosses it on M8 and above.

Every pin keeps release 1.0's side, layer and order, so the neighbours' buses keep their order.
The north pins keep their places over the capture columns. The report pins and every east pin keep
their distance from the east edge, and the east pins keep their heights. ``clk_smp`` moves to the
new south midpoint. The table gives the pin centres of both final DEFs.

.. list-table:: Pins, release 1.0 against release 3.0 (run R19)
   :header-rows: 1
   :widths: 30 12 29 29

   * - Ports
     - Side, layer
     - Release 1.0 (um)
     - Release 3.0 (um)
   * - ``s_axis_tdata[63:0]``
     - north, M5
     - x = 29.964 to 36.396
     - the same
   * - ``s_axis_tdata[127:64]``
     - north, M5
     - x = 90.636 to 103.404
     - the same
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - north, M5
     - x = 68.940, 69.036
     - the same
   * - ``pulse_present``
     - north, M5
     - x = 127.884
     - the same
   * - ``clk_smp``
     - south, M5
     - x = 177.132
     - x = 146.028
   * - ``rpt_data[63:0]``
     - south, M5
     - x = 331.212 to 337.260
     - x = 269.004 to 275.052
   * - ``rpt_ready``, ``rpt_valid``
     - south, M5
     - x = 337.356, 337.452
     - x = 275.148, 275.244
   * - ``clk_reg``, ``scan_clk``, ``scan_mode``, ``rst_reg_n``, ``rst_smp_n``
     - east, M4
     - x = 354.198, y = 23.340 to 24.012
     - x = 291.990, the same y
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``
     - east, M4
     - x = 354.198, y = 29.868 to 47.628
     - x = 291.990, the same y
   * - ``scan_en``, ``scan_out[15:0]``
     - east, M4
     - x = 354.198, y = 34.668 to 48.396
     - x = 291.990, the same y
   * - ``scan_in[15:0]``
     - east, M4
     - x = 354.198, y = 0.780 to 87.756
     - x = 291.990, the same y

North pins are centred at y = 88.518 um and south pins at y = 0.042 um in both releases. The
clk_smp pin stands 12 nm east of the die's midpoint (146.016 um), as release 1.0's does.

Supply pins and feed
--------------------

The grid is release 2.0's, cut at the new east edge. The supply pins are M7 straps of the same
width, pitch and offsets over the same core height (y = 2.151 to 86.409), 27 of each net against
33. With the chip's M8 straps assumed in section Power grid and feed (VDD at y = 10 and 50 um, VSS
at y = 30 and 70 um), the block is fed where they cross the straps of the same net, taken at the
centre lines, which gives 54 points a net against 66. ``make compact-power-sources`` writes them
into the derivative's sign-off configuration from its final DEF.

.. list-table:: Supply pins and feed points of release 3.0
   :header-rows: 1
   :widths: 10 10 44 36

   * - Net
     - Straps
     - Centre lines (um)
     - Feed points
   * - VSS
     - 27
     - x = 4.160 + 10.8 k, k = 0 to 26 (4.160 to 284.960)
     - 54, every strap at y = 30 and 70
   * - VDD
     - 27
     - x = 5.248 + 10.8 k, k = 0 to 26 (5.248 to 286.048)
     - 54, every strap at y = 10 and 50

The block draws the same power as release 2.0, so each feed point carries 0.63 mA on average
against 0.51 mA (33.8 mA a rail at 0.7 V).

IR drop and power
-----------------

R19's sign-off fed the static IR-drop check at exactly these 54 points a net and loaded it as
release 2.0's (section The 1.0 GHz grade). The average drops come from the solver's logs.

.. list-table:: Release 2.0 (run R14) and release 3.0 (run R19), sign-off on the workload at TT
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0
     - Release 3.0
   * - feed points a net
     - 66
     - 54
   * - power
     - 23.68 mW, 22.01 mW of it in the SRAMs, 1.34 mW leakage
     - 23.68 mW, 22.01 mW of it in the SRAMs, 1.34 mW leakage
   * - worst static drop, VDD
     - 0.58% (4.05 mV), ``u_cap.u_buf_s0_p0_h0.u_ram``
     - 0.58% (4.05 mV), the same SRAM
   * - worst static drop, VSS
     - 0.52% (3.63 mV), ``clk_smp_trunk_east`` at (248.51, 44.28)
     - 0.37% (2.56 mV), ``clk_smp_trunk_east`` at (241.22, 44.28)
   * - average drop, VDD and VSS
     - 0.871 and 0.624 mV
     - 1.16 and 0.833 mV
   * - worst setup (func SS) and hold (FF)
     - +29.7 and +7.8 ps
     - +31.6 and +7.7 ps
   * - placed cells
     - 55,621
     - 54,806

The worst VDD drop stays at the north-west capture SRAM, whose straps and feed points the cut
leaves as they were, so it does not show the fewer feed points. The average drop does, and it rose
by 33% on both nets, more than the 22% rise in current a feed point. Every figure is far inside
the limit of 3%. The trunk's east buffer now stands east of the library pair, and we have not
checked whether it sits on a rail end past a via stack, as it did in release 2.0.

Views and what the chip must change
-----------------------------------

The views are the same files as release 2.0's, written with the same rules from release 3.0's
layout, and the chip must use them for a channel that takes release 3.0. Its models pass the check
of section Model against block in both modes at every corner (run R22), and its inputs with a long
wire to their first buffer are the ``scan_in`` ports of section Pins.

Clock latency
   The chip's clock plan must take the derivative's insertion delay, which R19's clock report
   (``conchos_pcd_clock_report.txt``) gives by region. Over all clk_smp sinks in func mode it is
   216.0 to 276.5 ps at SS with 49.3 ps of skew and 133.9 to 172.9 ps at FF with 32.4 ps, against
   release 2.0's 222.6 to 293.6 ps (59.3 ps) and 139.2 to 180.6 ps (34.5 ps). clk_reg reaches its
   sinks in 152.5 to 188.0 ps at SS and 96.6 to 117.7 ps at FF, against 164.9 to 199.8 ps and
   108.4 to 129.1 ps.

Scan chains
   The chains are stitched on the derivative's own placement, so the chip's patterns must come
   from its own chain list. The lengths are those of the other releases (555 or 556 flops on the
   clk_smp trunk, 782 on the clk_reg chain, chains 1, 5, 9 and 13 inverting), but the order is
   not. The six flops that the exit procedure of release 1.1 needs stand at chain 9 place 63
   (``u_rpt.filled_q[0]``), chain 15 place 251 (``u_ctl.ack_q``), chain 12 places 115 and 116
   (``u_ctl.u_rst_smp``) and chain 15 places 414 and 415 (``u_ctl.u_rst_reg``).

Spare cells
   The derivative has 15 spare groups (105 cells): 5 in cap, 4 in cor and 2 each in trec, slc and
   rpt. Its groups are not release 2.0's, so a metal-only change picks its spares by query from
   ``build/compact/place/spares.txt``, as release 1.1's script does, and never by a group name
   taken from another release.


Release 4.1, the wide-memory derivative
=======================================

Release 4.1 is release 3.0's function, clock and strip with three ``fakeram7_256x256`` SRAMs in
place of the ten narrower ones. It drops into release 3.0's place: the die, the core, every pin and
every supply strap are release 3.0's, and the sign-off configuration freezes the pins and their
order against release 3.0's final DEF. ``make wide`` builds it in ``build/wide`` and
``make wide-views`` writes its hand-off views to ``build/wide/views``. The figures of this section
come from its layout and sign-off, run R29, which gave SIGNOFF PASS with +32.7 ps of setup (func
SS) and +7.2 ps of hold (FF). Release 4.1 replaces release 4.0, which was never signed off.

Each token of a replay takes two cycles. Timing recovery runs at full rate with a token in every
other stage, so the Gardner recursion is 10 clk_smp cycles as in the other releases, now five NCO
updates. A report comes later than in release 3.0, 798 cycles after the last beat of a pulse of 64
chips against 671, and the first start edge that finds the pulse's slot free is the 272nd after
that beat against the 145th. The shorter loop moves the measured period by one step of 1/128
sample on 9 of the testbench's 124 case pulses, and their other report fields are release 3.0's.
On other pulses the two loops can also differ in the symbols and with them the peak, on a noisy
pulse or on a clean one that a loop slices a level off before it has pulled in the start offset,
and near the last-chip limit in the chip count, and with it code, peak and flags (Conchos-PCD
interface specification, section Release 4.1 timing).

.. list-table:: Releases, strips and macros
   :header-rows: 1
   :widths: 14 34 52

   * - Release
     - Strip
     - SRAM macros
   * - 1.0, 1.1, 2.0
     - release 1.0's slot, 354.240 x 88.560 um
     - 8 ``fakeram_256x64``, 2 ``fakeram_256x128``
   * - 3.0
     - derivative strip, 292.032 x 88.560 um
     - 8 ``fakeram_256x64``, 2 ``fakeram_256x128``
   * - 4.1
     - derivative strip, 292.032 x 88.560 um
     - 3 ``fakeram7_256x256``
   * - 5.0
     - release 1.0's slot, 354.240 x 88.560 um
     - 8 ``fakeram_256x64``, 2 ``fakeram_256x128``

Macros
------

.. list-table:: Macros of release 4.1
   :header-rows: 1
   :widths: 34 22 14 30

   * - Instance
     - Master
     - Orientation
     - Lower-left (um)
   * - ``u_cap.u_buf_s0.u_ram``
     - ``fakeram7_256x256``
     - MY
     - 2.160, 2.400
   * - ``u_cap.u_buf_s1.u_ram``
     - ``fakeram7_256x256``
     - R0
     - 55.458, 2.400
   * - ``u_cor.u_lib.u_ram``
     - ``fakeram7_256x256``
     - MY
     - 145.962, 2.400

Each macro is 33.25 x 84.0 um, with its 523 signal pins on M4 on the west edge at R0 and on the
east edge at MY, and it blocks M1 to M4 over its whole area. The kit has no layout for
``fakeram7_256x256``: the merged GDS holds an empty cell of that name, and the chip supplies the
macro's layout under that name, as for the other releases' SRAMs (section Hand-off views). Its
timing view is typical only, so its paths are estimates with a 10% derate.

Pins
----

Every pin stands where release 3.0's does (section Release 3.0, Outline and pins), and R29's
sign-off holds the pins and their order to release 3.0's final DEF. At placement every port but
the clocks reaches only cells within 10 um of its pin, or of the keep-out edge under it, where the
repairs left release 3.0 with up to 21.4 fF on ``scan_mode`` and 19.6 fF on ``scan_in[3]``. The
north pins that stand over a capture SRAM reach their first cell beside the macro, over 6 to 19 um
of wire. Fifteen of them and ``clk_smp`` are the only inputs with more than 2 fF (run R29, SS, from
the Liberty models' pin capacitance):

   ``s_axis_tvalid`` 4.83, ``s_axis_tlast`` 4.33, ``s_axis_tdata[8]`` 2.38, ``s_axis_tdata[42]``
   2.37, ``s_axis_tdata[27]`` 2.36, ``s_axis_tdata[61]`` 2.36, ``s_axis_tdata[15]`` 2.30,
   ``s_axis_tdata[38]`` 2.24, ``s_axis_tdata[21]`` 2.20, ``s_axis_tdata[62]`` 2.16,
   ``s_axis_tdata[44]`` 2.13, ``s_axis_tdata[63]`` 2.13, ``s_axis_tdata[12]`` 2.06,
   ``s_axis_tdata[10]`` 2.03, ``s_axis_tdata[59]`` 2.02 and ``clk_smp`` 2.07 fF.

Every other input is below 2 fF, ``scan_mode`` and ``scan_en`` included. ``s_axis_tvalid`` and
``s_axis_tlast`` stand over the middle of ``u_buf_s1`` and reach their first cells over 19 um of
wire, and no cell can stand closer, since the macro fills the core's height under them. The models
are aligned to the block for the interface's driver at these pins as at every other (section
Liberty models), and a different chip driver there moves their hold and setup by far less than at
release 3.0's long wires.

Supply pins and feed
--------------------

The M7 supply straps are release 3.0's (27 a net, VSS at x = 4.160 + 10.8 k and VDD at 5.248 + 10.8
k, y = 2.151 to 86.409), so the assumed chip M8 straps feed the block at the same 54 points a net
(section Release 3.0, Supply pins and feed), which ``make wide-power-sources`` writes into the
sign-off configuration. Each 256x256 gets its macro grid on M5 at release 3.0's 2.16 um pitch.

The grid puts an M5 strap pair just inside every end of the M1 and M2 rails. The rows stop four
sites (0.216 um) short of each keep-out, and every rail of either net is then trimmed to 0.108 um
past the strap of its own last via stack, the inner net's rails included. At the core's east edge
the rows keep their length, and the rails there run up to 0.216 um past the core, inside its
2.16 um margin. R29's floorplan step reports all 3,756 rail ends within 0.118 um of a via stack of
their own net, every row on rails of both nets and no via left out.

R29's sign-off fed the static IR-drop check at these 54 points a net and loaded each 256x256 with
the limits' 6.4 mW plus its view's own power on the workload. The block draws 21.92 mW at TT, 20.20
mW of it in the three SRAMs and 0.44 mW of leakage, against release 3.0's 23.68 mW, since the three
views add 1.00 mW to the limits' 19.2 mW where the ten added 2.81 mW. The worst drop of both nets
lies on ``u_cap.u_buf_s0.u_ram`` at (18.785, 44.304), the macro at the west end: 0.52% (3.64 mV) on
VDD and 0.47% (3.29 mV) on VSS, against 0.58% and 0.37% for release 3.0.

Views and what the chip must change
-----------------------------------

The views are written with the same rules as the other releases' (section Hand-off views), and
both modes' models pass the check of section Model against block at every corner, with at most
0.2 ps of optimism (R29).

Clock latency
   R29's clock report gives clk_smp in func mode 211.2 to 277.2 ps at SS with 54.3 ps of skew and
   130.5 to 174.0 ps at FF with 36.6 ps, against release 3.0's 216.0 to 276.5 ps (49.3 ps) and
   133.9 to 172.9 ps (32.4 ps). clk_reg reaches its sinks in 131.7 to 163.2 ps at SS and 85.1 to
   104.1 ps at FF. The budgets count from the SDC views' reference pins,
   ``u_cor.length_q[179][3]$_DFFE_PP_/CLK`` (clk_smp), ``u_ctl.threshold_q[5][14]$_DFFE_PP_/CLK``
   (clk_reg) and ``u_cor.length_q[138][4]$_DFFE_PP_/CLK`` (scan_clk, shift mode). The table gives
   their arrival from the clock edge at the input of the interface's ``BUFx4_ASAP7_75t_L`` on the
   clock port, as in section Liberty models. Sign-off puts every clk_smp port register within
   10.4 ps of the mean clk_smp arrival at SS (238.2 ps).

   .. list-table:: Arrival at the SDC view's reference pin, release 4.1 (run R29, early to late, ps)
      :header-rows: 1
      :widths: 16 28 28 28

      * - Clock
        - SS
        - TT
        - FF
      * - clk_smp
        - 214.6 to 252.5
        - 163.9 to 191.6
        - 136.8 to 159.2
      * - clk_reg
        - 132.5 to 156.5
        - 102.6 to 120.2
        - 86.3 to 100.5
      * - scan_clk
        - 264.5 to 308.7
        - 203.7 to 236.5
        - 171.3 to 197.9

Scan chains
   The chains are stitched on the derivative's placement: 15 chains of 555 flops on the clk_smp
   trunk, all of them inverting, and the 782-flop clk_reg chain, so the exit procedure's last load
   needs at least 782 shifts as before. The six flops that it must clear stand at chain 9 places
   146 and 147 (``u_ctl.u_rst_smp``), chain 9 place 222 (``u_rpt.filled_q[0]``), chain 15 places
   128 and 129 (``u_ctl.u_rst_reg``) and chain 15 place 524 (``u_ctl.ack_q``). The chip's patterns
   come from the derivative's own chain list (``conchos_pcd_scan_chains.txt`` in
   ``build/wide/views``). ``make wide-scan-shift`` passed on R29's final netlist, every chain and
   the exit procedure included.

Spare cells
   The derivative has 14 spare groups (98 cells), 5 in cor, 3 in cap and 2 each in trec, slc and
   rpt, which a metal-only change picks by query from ``build/wide/place/spares.txt``.


Release 5.0, the 64-lane derivative
===================================

Release 5.0 is release 1.1's function, with ``rpt_valid`` and ``reg_ack`` held low in scan mode,
and a correlator of 64 lanes where the other releases have 32. It runs clk_smp at 937.5 MHz
(1066.67 ps) in release 1.0's slot, so a channel that holds release 1.0 or 1.1 takes it without a
change to the chip's floorplan. The die (354.240 x 88.560 um), the core (349.920 x 84.240 um), the
pins with their sides, order and places, and the M7 supply straps are all release 1.0's, and the
sign-off configuration freezes the outline, the pins and their order against release 1.0's final
DEF. ``make lanes64`` builds it in ``build/lanes64`` and ``make lanes64-views`` writes its hand-off
views to ``build/lanes64/views``. Run R31 made its first layouts. The figures of this section come
from its sign-off, run R32, which gave SIGNOFF PASS with +40.4 ps of setup (func SS) and +1.7 ps of
hold (shift FF, and +8.2 ps in func FF).

Every report word is release 1.1's. The correlator scores a pulse in four passes where 32 lanes
take eight, so the report of a 64-chip pulse comes 419 cycles after its last beat against 671, and
the specification's limit for this release is 594. The mean report interval at one pulse per
microsecond stays 937 cycles (Conchos-PCD interface specification, section Release 5.0 timing).

The worst hold path runs in shift mode from the library staging row (``u_ctl.stage_q[2][7]``) to a
write data pin of ``u_cor.u_lib_lo.u_ram``. In functional mode the same path crosses between the
clocks. The flow's ECO stage read +8.0 ps there on its own extraction, over its margin of 7 ps, so
it changed nothing, and sign-off reads the path 6.3 ps lower. Like every SRAM path the figure is an
estimate, and a metal-only change has little hold room left.

By the sign-off's count the netlist has 57,309 cells, 57,143 of them without buffers and ties
against the limit of 130,000, and R32's layout holds 65,706 placed cells with 9,288.6 um2 of cell
area, where the limits estimate 65,000 cells. Cells and macros fill 57.72% of the core at the
floorplan, against 53.11% in release 1.0 and the specification's 53%, which the fixed slot cannot
give (plan, section The 64-lane derivative). Sign-off's placement check reads 64.0%.

Macros
------

.. list-table:: Macros of release 5.0
   :header-rows: 1
   :widths: 34 22 14 30

   * - Instance
     - Master
     - Orientation
     - Lower-left (um)
   * - the eight ``u_cap.u_buf_*.u_ram``
     - ``fakeram_256x64``
     - as release 1.0
     - as release 1.0 (section Outline)
   * - ``u_cor.u_lib_lo.u_ram``
     - ``fakeram_256x128``
     - R0
     - 240.030, 2.400
   * - ``u_cor.u_lib_hi.u_ram``
     - ``fakeram_256x128``
     - MY
     - 256.824, 2.400

The capture SRAMs keep release 1.0's columns. The library pair stands back to back at the
correlator's centre as in release 1.0. The correlator's region now reaches further west, so the
pair sits 12.04 um west of release 1.0's.

Pins
----

Every pin stands where release 1.0's does, on the same side and layer and in the same order (the
release 1.0 column of the table in section Release 3.0, Outline and pins). The floorplan copies
them from release 1.0's, R32's sign-off holds them to release 1.0's final DEF, and the neighbours
keep the pin places of release 1.0's LEF. As in release 4.1, every port but the clocks reaches
only cells within 10 um of its pin. No input has more than 2 fF at SS (run R32, from the Liberty
models' pin capacitance), so none is listed in section Pins, where release 1.0 has up to 24.7 fF.
The largest are these:

.. list-table:: Largest input loads of release 5.0 (run R32, fF)
   :header-rows: 1
   :widths: 40 30 30

   * - Input
     - SS
     - FF
   * - ``clk_reg``
     - 1.78
     - 2.02
   * - ``clk_smp``
     - 1.62
     - 1.86
   * - ``scan_clk``
     - 1.56
     - 1.81
   * - ``s_axis_tdata[97]``
     - 1.52
     - 1.64

Supply pins and feed
--------------------

The grid and the M7 supply straps are release 1.0's (section Power grid and feed), 33 a net with
VSS at x = 4.160 + 10.8 k and VDD at x = 5.248 + 10.8 k, 0.544 um wide over y = 2.151 to 86.409.
The assumed chip M8 straps therefore feed the block at release 1.0's 66 points a net.
``make lanes64-power-sources`` writes them into the sign-off configuration from the final DEF, and
they are equal to release 1.0's. Release 4.1's rail-end straps are not used here. With the stacked
capture columns the grid generator left out 96 vias between M5 and M6 at the columns' facing edges
(y = 46.39 um, run R31), on which the floorplan stops, so we kept release 1.0's grid, which signed
off.

R32's sign-off fed the static IR-drop check at these 66 points a net and loaded the SRAMs as in
release 1.0 (section Power grid and feed).

.. list-table:: Release 1.0 (run R8) and release 5.0 (run R32), sign-off on the workload at TT
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0
     - Release 5.0
   * - power
     - 22.44 mW, 20.77 mW of it in the SRAMs
     - 22.57 mW, 20.70 mW of it in the SRAMs, 1.37 mW leakage
   * - worst static drop, VDD
     - 0.65% (4.55 mV)
     - 0.55% (3.83 mV)
   * - worst static drop, VSS
     - 0.66% (4.60 mV)
     - 0.34% (2.37 mV)

Of the SRAMs' 20.70 mW, 18.0 mW are the limits' figures and 2.70 mW come from their views' own
power on the workload. The worst VDD drop lies on ``u_cap.u_buf_s0_p0_h0.u_ram`` at (10.520,
65.568), the north-west capture SRAM, as in releases 2.0 and 3.0. The worst VSS drop lies at the
clk_smp tap buffer ``clk_smp_ungated_1`` (BUFx12f, node at 67.986, 44.820), which the clock stage
puts with its delay buffers in the strip between the capture pairs, at the east end of its row by
the keep-out of ``u_cap.u_buf_s0_p0_h1.u_ram``.

Views and what the chip must change
-----------------------------------

The views are written with the same rules as the other releases' (section Hand-off views), and
the chip must use them for a channel that takes release 5.0. Both modes' models pass the check of
section Model against block at every corner with at most 0.2 ps of optimism, and the view trial
passes on them (``make view-trial-5.0``).

Clock latency
   R32's clock report gives clk_smp in func mode 231.3 to 318.4 ps at SS with 75.4 ps of skew and
   144.7 to 194.9 ps at FF with 43.4 ps, against release 1.0's 230.9 to 294.1 ps (51.7 ps) and
   142.7 to 185.5 ps (36.0 ps). The limits are 350 ps of insertion and 80 ps of skew. clk_reg
   reaches its sinks in 216.0 to 256.2 ps at SS and 141.3 to 167.8 ps at FF, against 160.8 to
   196.4 ps and 105.6 to 127.5 ps. Of the 9,180 clk_smp flops 9,133 (99.5%) stand behind a
   regional gate, and SLVT cells are 4.8% of the placed cells. The budgets count from the SDC
   views' reference pins, ``u_cor.length_q[17][5]$_DFFE_PP_/CLK`` (clk_smp),
   ``u_ctl.threshold_q[8][6]$_DFFE_PP_/CLK`` (clk_reg) and
   ``u_slc.u_cordic.y_q[4][17]$_DFF_P_/CLK`` (scan_clk, shift mode). The table gives their arrival
   from the clock edge at the input of the interface's ``BUFx4_ASAP7_75t_L`` on the clock port, as
   in section Liberty models. They come later than release 1.0's, clk_reg by 52 to 61 ps at SS,
   clk_smp by 11 to 14 ps and scan_clk by about 20 ps, and the chip's clock plan must allow for
   that.

   .. list-table:: Arrival at the SDC view's reference pin, release 5.0 (run R32, early to late, ps)
      :header-rows: 1
      :widths: 16 28 28 28

      * - Clock
        - SS
        - TT
        - FF
      * - clk_smp
        - 258.3 to 300.7
        - 198.8 to 230.4
        - 166.8 to 192.8
      * - clk_reg
        - 222.0 to 255.1
        - 171.9 to 197.0
        - 145.0 to 165.8
      * - scan_clk
        - 321.3 to 371.3
        - 243.3 to 279.9
        - 200.4 to 229.6

Scan chains
   The chains are stitched on the derivative's placement: 15 chains of 612 flops on the clk_smp
   trunk and the 782-flop clk_reg chain. Every length is even, so no chain inverts from
   ``scan_in`` to ``scan_out`` (the chain list's header gives ``inverting 0`` for all 16). The
   exit procedure's last load still needs at least 782 shifts. The six flops that it must clear
   stand at chain 8 place 17 (``u_rpt.filled_q[0]``), chain 13 places 143 and 144
   (``u_ctl.u_rst_smp``), chain 15 place 73 (``u_ctl.ack_q``) and chain 15 places 221 and 222
   (``u_ctl.u_rst_reg``). The chip's patterns come from the derivative's own chain list
   (``conchos_pcd_scan_chains.txt`` in ``build/lanes64/views``). ``make lanes64-scan-shift``
   passed on the final netlist, every chain, both held handshakes and the exit procedure included.

Spare cells
   The derivative has 17 spare groups (119 cells), 6 in cor, 5 in cap and 2 each in trec, slc and
   rpt, which a metal-only change picks by query from ``build/lanes64/place/spares.txt``.


Release 5.1, the minimum peak
=============================

Release 5.1 is release 5.0 with one more configuration register, MIN_PEAK, with which the block
flags a weak best match as no match and keeps its code and peak (Conchos-PCD interface
specification, section Release 5.1 minimum peak). It is a drop-in for release 5.0. The outline,
the pins with their sides, order and places, the macros and their places, the power grid and its
feed points and every cell of release 5.0 are unchanged, since the ECO that makes it only adds
cells around release 5.0's, which stay locked, and removes 228 gates that only the replaced
logic used. The sign-off's frozen check held placement, clock tree, pins, pin order and outline to
release 5.0's final DEF with those cells and the new registers as the only exceptions, and counted
935 cells added, 228 removed, none resized or moved, and 2,873 nets whose wires changed.
``make release51`` builds it in ``build/release51`` from release 5.0's final database, and ``make
release51-views`` writes its views to ``build/release51/views``. The figures of this section come
from its sign-off, run R35, which gave SIGNOFF PASS with +40.4 ps of setup (func SS, release 5.0's
Farrow path) and +7.0 ps of hold (shift FF).

A channel that takes release 5.1 in place of release 5.0 changes its software, which must write
MIN_PEAK and commit it to use the threshold, and its views, as below. At the reset value the block
reports release 5.0's words, and the latency (419 cycles) and mean report interval (937 cycles)
are release 5.0's.

What changed
------------

.. list-table:: Release 5.0 (run R32) and release 5.1 (run R35)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 5.0
     - Release 5.1
   * - registers, cells after synthesis
     - 9,962, 57,319
     - 10,067, 57,036
   * - cell area (um2)
     - 9,288.6
     - 9,376.4
   * - setup, func SS
     - +40.4 ps
     - +40.4 ps (the new paths: report FIFO +89.1 ps, capture +135.2 ps)
   * - hold, shift FF and func FF
     - +1.7 ps (SRAM pins), +8.2 ps
     - +7.0 ps, +7.5 ps (SRAM pins +12.5 ps)
   * - clk_smp insertion and skew, SS
     - 231.3 to 318.4 ps, 75.4 ps
     - 233.6 to 319.2 ps, 74.0 ps
   * - clk_smp insertion and skew, FF
     - 144.7 to 194.9 ps, 43.4 ps
     - 145.9 to 198.0 ps, 45.3 ps
   * - clk_reg insertion, SS and FF
     - 216.0 to 256.2 ps, 141.3 to 167.8 ps
     - 218.6 to 261.0 ps, 142.2 to 174.9 ps
   * - power on the workload at TT
     - 22.57 mW
     - 22.59 mW
   * - static IR drop, VDD and VSS
     - 0.55%, 0.34%
     - 0.55%, 0.34%

The earliest and latest clk_smp sinks at SS and FF are release 5.0's registers and SRAMs, so the
new flops set neither end of the skew. The 15 new clk_reg flops (``u_ctl.min_peak_q``) are the
latest clk_reg sinks at FF. The ECO's hold repair padded the SRAMs' inputs against the sign-off's
terms for their typical-only views, so the library staging row's path into ``u_lib_lo``, release
5.0's worst at +1.7 ps, now reads +12.5 ps, and the worst hold is a register-port path at +7.0
ps. Like every SRAM path these are estimates.

Pins and loads
   Every pin is release 1.0's, as in release 5.0. The largest input loads at SS and FF are
   ``clk_reg`` (1.80 and 2.04 fF), ``clk_smp`` (1.59 and 1.83 fF), ``scan_clk`` (1.56 and 1.81 fF)
   and ``s_axis_tdata[97]`` (1.52 and 1.64 fF), from the Liberty models of run R35's views, so no
   input is listed in section Pins.

Clock references
   The SDC views' reference pins moved with the new registers, to
   ``u_slc.g_buffer[1].u_chipbuf.chips[0]$_DFFE_PP_/CLK`` (clk_smp),
   ``u_ctl.stage_q[1][0]$_DFFE_PP_/CLK`` (clk_reg) and ``u_cor.length_q[43][3]$_DFFE_PP_/CLK``
   (scan_clk, shift mode). The table gives their arrival as section Liberty models defines it, and
   the chip's clock plan must use these in place of release 5.0's.

   .. list-table:: Arrival at the SDC view's reference pin, release 5.1 (run R35's views, early to late, ps)
      :header-rows: 1
      :widths: 16 28 28 28

      * - Clock
        - SS
        - TT
        - FF
      * - clk_smp
        - 259.0 to 302.8
        - 192.6 to 224.0
        - 155.8 to 180.5
      * - clk_reg
        - 224.5 to 257.6
        - 173.4 to 198.3
        - 145.9 to 166.6
      * - scan_clk
        - 323.7 to 373.8
        - 244.5 to 281.2
        - 201.0 to 230.3

Scan chains
   The ECO stitched its 90 clk_smp flops six into each clk_smp chain (618 flops) and its 15
   clk_reg flops into chain 15 (797 flops), each in front of the chain member nearest to it.
   Chain 15 now has an odd length and inverts from ``scan_in[15]`` to ``scan_out[15]``, and the
   exit procedure's last load needs at least 797 shifts. The six flops that it must clear stand at
   chain 8 place 17 (``u_rpt.filled_q[0]``), chain 13 places 149 and 150 (``u_ctl.u_rst_smp``),
   chain 15 place 73 (``u_ctl.ack_q``) and chain 15 places 236 and 237 (``u_ctl.u_rst_reg``). The
   chip's patterns must come from release 5.1's own chain list (``conchos_pcd_scan_chains.txt``
   in ``build/release51/views``). ``make release51-scan-shift`` passed on the ECO's netlist, every
   chain, both held handshakes and the exit procedure included.

Spare cells
   Release 5.0's 17 spare groups are unused and unchanged.

Open items
==========

* Release 5.1's ECO planner matches nets of the new netlist to the database's by sampled values,
  the same sources behind both and a second check over two more draws. That is no proof, and
  equivalence of the final netlist to release 5.1's RTL stands behind it: two earlier plans had
  matched wrongly, one caught by the scan exit's ID read and both by equivalence (run R34).
* Release 5.1's new flops take the clock of the nearest register that shares theirs, with no
  choice by arrival and no cap on the sinks added to a leaf. Its clk_smp skew stays within release
  5.0's ends (74.0 ps at SS, run R35). The clock leaves that took new flops were routed again
  whole, and the router also changed the wires of some 1,150 nets that the ECO had not touched.
* The chip's M8 straps are an assumption. The IR-drop figures of runs R8 (0.65% on VDD, 0.66% on
  VSS), R14, R19, R29 and R32 hold only for feed points at those crossings.
* The mode files read ``at_mean_arrival`` from the sign-off installation, so they do not stand
  alone outside this project's flow. The SDC views that ``make views`` writes have every delay
  resolved.
* The SRAMs have typical timing views only, so their paths are estimates with a 10% derate.
* The worst static IR drop is the drop at one node, and that node can be a rail end where the M1
  and M2 rails run past their last via stack to an SRAM's keep-out. Release 1.0's figures stand at
  a clock buffer on such a stretch west of the library (R16), so the figures of different layouts
  compare local spots, not their grids. The chip should plan with release 1.0's 0.65% and 0.66%
  for every release (section The 1.0 GHz grade).
* The floorplan's power grid step warns 32 times that it placed no M5 to M6 via where an M6 strap
  only grazes the north capture SRAMs' macro grid. The grid check finds both nets connected, every
  SRAM reached by M4 to M5 vias, and the IR drop of R9 is 0.66% at most.
* Our timer gives nets that case analysis holds constant next to no slew, where sign-off reads
  their real slew. The ECO of releases 2.0 and 3.0 lifts the case analysis for its limit check and
  repair. The earlier stages and release 1.0's ECO do not, and release 1.0 passes sign-off's slew
  check without it.
* In the testbench, the ``every_code_wins`` and ``threshold_edges`` sections take their
  expectations from the specification, not from the model. The empty pulses of the reset sweeps
  and the pulses around the resets in ``reset_both`` may still drop, and there a drop is accepted
  when two earlier pulses were still unreported. The sign-off command runs the testbench on the
  simulator that the Tools notes list for its bench check. It also passed on the team's simulator
  in four states and from all ones when it was changed. ``make bench-run`` runs one of its runs
  there, and the release 1.1 gating mutants use it, but no target runs the whole release 1.0
  regression there.
* The unit benches fail on unknown handshakes and status flags, but loops that wait on a design
  flag still leave on an unknown value, and data outputs without a valid signal are not checked
  for unknowns. Their lint stays on the sign-off bench's simulator (Tools, section Unit benches).
* The second draw of mutants (``--seed 2``) leaves six survivors. Three of them (a CORDIC stage's
  unused sign, and two short pipelines that clear themselves within the minimum reset) are proved
  equivalent by ``make proofs``, which CI does not run (about 8 minutes). A result register
  reload is judged equivalent by reasoning only. A proof with free clocks and inputs finds a
  difference only with inputs that the interface rules out, and no proof under the interface's
  rules has been written. Two load conditions of the register port's holding registers cannot be
  caught by a requester that keeps to the handshake, because at every extra edge they take the
  values of the request that is held until its acknowledge. A test would have to change
  ``reg_we``, ``reg_addr`` or ``reg_wdata`` while ``reg_req`` is high, which the interface forbids.
* The one mutant of the default draw that survives (bit 9 of the Farrow interpolator's second
  product stuck at 1) cannot reach the interpolant, since the product's bits below 14 never carry
  into the result, which a SAT proof run by hand showed.
* The ECO stage makes one repair round and reports, rather than fails on, timing still under its
  margin afterwards. Its workaround for a pin without access point in the router was never needed
  and is untested, and the release 1.1 script has none.
* Release 1.1 protects the neighbours only while ``scan_mode`` is high. Entry and exit rest on the
  chip's test procedure, which the Conchos-PCD interface specification gives (section Scan mode
  and the handshakes), with ``rpt_ready`` low across the entry and a last load with zeros in the
  handshake registers and the reset synchronizers. A wrong last load still gives a spurious report
  at the exit (``make release11-scan-control`` shows it). The gate-level runs have no delays, so a
  glitch at a change of ``scan_mode`` is not modelled, and the four synchronizer stages that the
  exit load sets are not observed directly.
* The ``gating`` run of the release 1.1 testbench still changes ``scan_mode`` with the functional
  clocks running and goes back to traffic without the exit procedure. It tests the root muxes, not
  the interface rule, and relies on the block keeping a waiting report across that, which the rule
  does not promise.
* In scan mode both gated ports read 0, so scan capture no longer observes about six cells in
  front of them and the two output buffers. The router moved the wires of one clk_reg leaf net
  next to the ECO's nets (its latest sink 0.3 ps later at SS).
* Release 2.0 has less setup margin than release 1.1 (+29.7 against +41.7 ps), and its five worst
  classes (loop filter, CORDIC, Farrow, lanes, NCO) lie within 8.3 ps of each other, so a
  metal-only change near them has little room. Copying release 1.0's pins cost every class 9 to
  15 ps against the grade's first layout (R12 against R14). Release 3.0 has +31.6 ps, and its
  three worst classes (loop filter, lanes, CORDIC) lie within 2.9 ps of each other (R19).
* The grade's spare cells are release 1.0's 16 groups and 112 cells by name, cell and region, but
  85 of them stand up to 13.1 um from release 1.0's places, so an ECO script written for release
  1.0 must pick the grade's spares by query, as release 1.1's does, and not by place.
* Release 3.0's placement puts part of timing recovery and the slicer into the capture region's
  channels, where the placement density allows it, so about twice as many nets cross the capture
  columns as in release 2.0 (runs R18 and R19). They route clean, but those channels have less
  room left for a later change.
* Release 3.0's spare cells follow release 1.0's rule on the shorter strip, 15 groups and 105
  cells against 16 and 112, so a metal-only change picks them by query.
* At 16 levels, a clean pulse of chips near 8.2 samples that starts at offset 3 can lose one or two
  symbols by one level before the loop has pulled the offset in, since the interpolant's first tap
  then lies in the previous chip. The code is still found, with a peak below the full one (4 of
  10,000 random clean pulses, ``pcd_model.py --randomcheck 10000``, run R37).
* The congestion maps in ``runs/`` come from a separate global route of the clock stage's DEF
  (Tools), not from the router of the flow, so they show where the placement is dense rather than
  the router's figures.

* The models are aligned to the block for the interface's driver, ``BUFx4_ASAP7_75t_L``, at the
  inputs with a long wire to their first buffer (section Pins). A weaker chip driver there leaves
  hold optimistic by part of the amount moved (up to 11.9 ps, release 1.0 ``scan_in[6]`` at SS,
  run R22), and a stronger one leaves setup optimistic by part of up to 13.4 ps. Such a chip times
  those ports from the netlist and SPEF. A buffer at each of those pins needs a layout release.
* The reset arcs are moved by 145 to 310 ps (R22) so that the model holds the block's bound of one
  clk_smp period from the pin to the synchronizer under the interface's constraints. A chip that
  constrains the resets otherwise gets that bound, not its own.
* The models' pulse widths are pessimistic by the clock reconvergence credit that the writer
  leaves out, 10.4 to 31.4 ps in R22, within their bound of 9.53% of the latest insertion.
* Timed against the netlist under the SDC views, as the view trial does, the models read the
  outputs up to 48.2 ps pessimistic (release 1.0 ``scan_out[12]``, shift, SS, run R22). That is the
  clock reconvergence credit that the SDC view's reference pin gives the netlist, which a Liberty
  model cannot carry.
* The check of each model compares the clock rows without port drivers and the port rows with the
  interface's driver and load, so slews and loads other than these rest on the writer's tables,
  scaled and moved as a whole.
* The views' SPEF is the flow's extraction, which gives releases 2.0 and 3.0 13.2 and 9.6 ps less
  setup slack on their worst path than the sign-off command's own extraction, and release 2.0
  1.0 ps more hold slack at FF (integration trial R21, section SDC views).
* The integration trial (R21) did not route to the block's pins or connect a chip M8 grid with a
  grid generator, and checked the feed points by geometry only. The LEF's obstructions cover the
  pin shapes on M4, M5 and M7, and whether a router or grid generator reaches the pins through
  them was not tried.
* The grade's and release 3.0's scan chains are stitched on their own placements, so the chip's
  patterns and the exit procedure's last load must come from each release's own chain list.
* Release 4.1 keeps the register port's library row layout in its one library SRAM (symbol r mod
  64 of 64 codes a row), not one code per row, since that would change the correlator's passes and
  turn a row write into 64 read-modify-write cycles, both seen at the ports (plan, section Code
  library).
* Release 4.1's reports are not release 3.0's bit for bit. On 9 of the testbench's 124 case pulses
  the measured period differs in its last bit (1/128 sample), because the shorter loop ends its
  integrator on a slightly different value, and the code, peak, chip count and flags are the same on
  all 124. Of 400 random pulses, half of them noisy, 32 differ in code, peak, chip count or no-match
  and none in chip count (run R37). This is by design.
* On the workload only the ``loop_latency`` assertion sees one more loop stage. A copy of the RTL
  with one more register between the error product and the filter gives the same workload reports
  as the design, and ``make wide-loop-control`` passes because the copy fails on that assertion
  (run R28). The reports alone do not hold the recursion to 10 cycles, so the assertion must stay.
* Release 4.1's guided placement leaves 15 of timing recovery's 755 flops west of its region and
  573 of the correlator's 3,245 in the report region (R29). It also leaves 353 of the slicer's 1,660
  flops in the correlator's region: 246 of the 256 flops of the quantizer table
  (``u_slc.thresholds_q``) and 102 of the 256 cosine flops of the two chip buffers, which load from
  the capture unit's slot records (755 of the 828 ``u_cap.record_config_q`` flops stand east of
  ``u_lib``), and 3 comparator results and 2 bits of the phase step. They stay there. In a trial of
  R29's flow on release 4.0's netlist that held them in the slicer's region after timing-driven
  placement, the layout routed clean, but 1,160 nets crossed ``u_lib`` against 390 with the guided
  placement, and the global route had 8,374 gcell edges over the adjusted capacity against 1
  (run R29).
* At the core's east edge the M1 and M2 rails, and the M5 strap pair there with the M6 straps that
  end on it, run up to 0.216 um past the core, because the rows there keep their length (section
  Release 4.1, Supply pins and feed). They stay inside the core margin and under the LEF's
  obstruction of M1 to M7.
* The derivative's coverage and mutants run in ``make signoff`` only, not in CI, where they would
  add about 6 minutes. CI runs its lock, design and bench checks, its placement, equivalence and
  early sign-off, and its own controls. In R29 they gave 99.4% of lines, 99.1% of branches and 29
  of 30 mutants (20 of 20 in the control logic), and the one survivor is the Farrow product bit of
  the default draw named above.
* Release 4.1 has little hold margin at FF. R29's sign-off reads +7.2 ps in both modes, on a scan
  path between two correlator groups (``u_cor.g_group[0].u_group.symbols_q[1]`` to the scan input
  of ``u_cor.g_group[1].u_group.symbols_q[14]``), and the flow's own extraction reads +7.3 ps, just
  over the ECO stage's 7 ps margin, so the ECO stage changed nothing. A later change to the layout
  can take it under that margin, and the ECO stage then repairs it.
* Release 4.1's sign-off freezes the pins and their order against release 3.0, not the outline,
  which the frozen table takes with the rows' extent. The die is held by the limits' die area and
  the floorplan check.
* Release 5.0 starts at 57.72% of the core against the specification's 53%. The slot fixes the
  outline, and 53% would need a core 31 um longer, so the plan lists it as a deviation and the
  floorplan check holds release 5.0 to 58 +- 1% (plan, section The 64-lane derivative).
* Release 5.0's clk_smp skew is 75.4 ps at SS against the limit of 80 ps, which leaves 4.6 ps for
  a later change to the clock tree (R32).
* Release 5.0's hold is +1.7 ps at shift FF at sign-off, on a path into the write data of
  ``u_cor.u_lib_lo.u_ram`` that the flow's ECO stage reads at +8.0 ps, so a metal-only change has
  little hold room left (R32).
* Release 5.0's placement stands the library's whole read register (``lib_row_q``) in one block
  east of the pair, so the 128 bits of ``u_lib_lo``, whose pins face west, cross both columns and
  the 64 bits of groups 2 and 3 cross back (Conchos-PCD design review, section Release 5.0 cases,
  L-1). The route has no overflow, with 677 and 825 nets over ``u_lib_lo`` and ``u_lib_hi``
  against 487 and 619 in release 1.0 (R31).
* Release 5.0's inner region edges stand 1.9 and 1.5 um west of the corrected derivation, which
  left out the halo east of the capture columns (Conchos-PCD design review, section Release 5.0
  cases, L-5). They were kept, since
  the fences guide only the first placement.
* Release 5.0 keeps release 1.0's grid without release 4.1's rail-end straps, because with the
  stacked capture columns the grid generator leaves 96 vias between M5 and M6 out (R31). Its
  worst VSS drop in R32 lies at a clock tap at the east end of a short row between the capture
  pairs (section Release 5.0, Supply pins and feed), and whether that row's rails run past their
  last via stack there was not checked.
