R10: release 1.1 ECO
====================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit c5c173c, with 8 threads. The
run rebuilt release 1.0 from synthesis to GDS, then release 1.1 from release 1.0's final
database, the views of both, signed off both configurations and ran the project's checks on both
layouts. Release 1.0's final DEF came out equal to R9's, byte for byte. The run took 61
minutes.

What changed
------------

``eco/spare_eco.tcl`` connected two spare gates in front of each gated port's output buffer,
``out = NOR2(INV(path), scan_mode)``. From ``build/release11/final/eco.txt``:

.. code-block:: text

   Spare list: 16 groups
   Groups with a free inverter and NOR2: 16
   rpt_valid: rebuffer1626 -> net3833 -> output3833 (BUFx3_ASAP7_75t_L)
   reg_ack: rebuffer1542 -> net3736 -> output3736 (BUFx3_ASAP7_75t_L)
   rpt_valid: group spare_rpt_1 at 341.4 26.3 um, path 53.9 um longer at most
   reg_ack: group spare_rpt_2 at 345.7 64.9 um, path 0.0 um longer at most
   Detailed route: 1 s
   Router's check: 0 violations, antennas: 0 violations

The cells used are ``spare_rpt_1_inv_1`` and ``spare_rpt_1_nor2`` for ``rpt_valid`` and
``spare_rpt_2_inv_1`` and ``spare_rpt_2_nor2`` for ``reg_ack``. 92 spare gates are left. Nine nets
were routed again: ``net3833``, ``net3736``, the four new nets ``eco_rpt_valid_n``,
``eco_rpt_valid_gated``, ``eco_reg_ack_n`` and ``eco_reg_ack_gated``, ``scan_mode``, and the tie
nets of the two groups. ``layers.txt`` compares the DEF with release 1.0's:

.. code-block:: text

   DIEAREA      unchanged
   ROWS         unchanged
   PINS         unchanged
   COMPONENTS   unchanged
   SPECIALNETS  unchanged
   nets before 56068, after 56072, new 4, gone 0
   nets whose wires changed 10: 9 of the ECO's own, 1 neighbours moved by the router
   M1     10 nets changed, 1 neighbours: clknet_leaf_124__009889_
   M2     10 nets changed, 1 neighbours: clknet_leaf_124__009889_
   M3      9 nets changed, 1 neighbours: clknet_leaf_124__009889_
   M4      6 nets changed, 1 neighbours: clknet_leaf_124__009889_
   M5      5 nets changed, 1 neighbours: clknet_leaf_124__009889_
   M6      3 nets changed, 0 neighbours
   M7      1 nets changed, 0 neighbours
   V1 to V6 follow the same nets

So the change touches M1 to M7 and the cuts between them, on ten nets. The M1 shapes are the
landings of the V1 cuts on the cell pins. The neighbour is a clk_reg leaf net, whose latest sink
at SS moved from 196.4 to 196.7 ps. The sign-off command's frozen check found the cells, their
places and the fill, the clock tree's cells and sinks, the pins, their order and the outline
unchanged, and counted no cell added, removed, resized or moved (``nets_rerouted`` 10).

Timing
------

Port slack at sign-off, R9 against R10 (ps):

.. list-table::
   :header-rows: 1

   * - Port
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``rpt_valid``, R9
     - +248.8
     - +246.6
     - +399.3
     - +126.7
   * - ``rpt_valid``, R10
     - +191.2
     - +291.8
     - +368.1
     - +149.0
   * - ``reg_ack``, R9
     - +3669.1
     - +236.7
     - +3826.8
     - +115.5
   * - ``reg_ack``, R10
     - +3640.2
     - +257.7
     - +3809.9
     - +125.9

These are functional mode. In shift mode both ports are constant 0 in release 1.1 and untimed,
where R9 timed them with more than 5.6 ns of setup slack. The block's worst slacks did not move:
setup +41.7 ps (func SS) and hold +9.2 ps (FF), as in R9, so the ECO costs no hold margin.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS conchos_pcd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   frozen    6 of 6 items passed      faults   10 of 10 items passed
   equiv     6 of 6 items passed      gatesim  24 of 24 items passed
   bench    17 of 17 items passed     drc       3 of 3 items passed

IR drop is 0.65% on VDD and 0.66% on VSS, power 22.44 mW at TT, and the DRC deck and the router's
check found nothing, as in R9. The release 1.1 configuration's bench passed all twelve runs, and
its gate simulation passed them on the synthesized patched RTL and on the ECO netlist from three
random starts and from all ones, the ``scan`` run among them with real loads on the chains.
Equivalence of the ECO netlist with the synthesized patched RTL passed with ``scan_mode`` free.
The ten faults all failed the bench: the gating run caught the ungated gates and release 1.0's
top module, and every run the others.

Project checks:

.. code-block:: text

   build pass
   signoff-conchos_pcd pass
   signoff-conchos_pcd_eco pass
   clock-checks pass
   check-floorplan pass
   scan-shift pass
   xcheck pass
   release11-clock-checks pass
   release11-check-floorplan pass
   release11-scan-shift pass
   release11-scan-control pass
   release11-xcheck pass
   release11-equivalence pass
   0 of 13 entries failed

The record check is not applicable in a run with ``--record``, which wrote the release 1.1 rows
of ``runs/signoff.csv``. The lock check is not applicable in a clone outside the project's
folder, and ``signoff lock`` in the project's own folder gave ``LOCK PASS``. Release 1.1's clock
report equals release 1.0's but for the clk_reg leaf above, and its gated share (99.4%) and SLVT
share (3.3%) are release 1.0's, since no cell changed.

Before this run, ``make signoff SIGNOFF_ARGS="--only lock"`` showed the script failing on a
partial run: both configurations gave ``SIGNOFF PARTIAL``, the script recorded
``signoff-conchos_pcd: FAIL`` and ``signoff-conchos_pcd_eco: FAIL`` and ended with
``2 of 13 entries failed`` and exit 1, while every project check passed.
