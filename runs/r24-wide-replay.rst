R24: release 4.0's replay, three read schemes and the testbench
===============================================================

Release 4.0 keeps each pulse in one 256x256 SRAM per slot, row r holding beats 2r and 2r+1, so a
read gives timing recovery eight aligned samples where release 3.0's four narrow SRAMs gave any two
consecutive beats. We ran the reference model's replay on all 124 pulses of the testbench's case
sets and counted, for each token, the rows that its four-tap window needs
(``python3 model/read_schemes.py``):

.. code-block:: text

   124 pulses of the testbench's case sets
   workload's first pulse: 127 tokens, 127 windows across a row edge, 254 rows
   keep the last row: 1487 extra cycles, at most 127 on one pulse, 45 pulses without one
   read ahead: 1487 extra cycles, at most 127 on one pulse, 45 pulses without one
   two reads a token: 4983 extra cycles, at most 127 on one pulse, 3 pulses without one

The workload's pulse steps 16 samples a token, and every window crosses a row edge, so its 127
tokens need 254 rows and no scheme of one read a cycle can keep one token a cycle. Keeping the last
row and reading ahead cost the same at worst as two reads for every token, and they make a replay's
length depend on the data. We built the third: timing recovery runs at half rate through its
regional gate (plan, section The wide-memory derivative), which leaves every report bit for bit.

The RTL (commit 1a76765) then ran every testbench run, on the RTL and on its synthesized netlist.
Ten of twelve passed with every report equal to release 3.0's. The workload gave:

.. code-block:: text

   FIGURE id_latency_cycles 809
   FIGURE report_interval_cycles 937.00

against 671 and 937 for release 3.0, inside the specification's 850 and 937.5. The backpressure
and random runs compare report edges and drops with schedules that the model computed for release
3.0's timing, and the sign-off's bench check stops each at its first difference, a drop:

.. code-block:: text

   OPEN  bench        15 of 17 items passed, 65 s
     fail run/test=backpressure: ... tag 14 should have been dropped, but was reported as {tag 14 code 5 ...}
     fail run/test=random: ... tag 49 should have been dropped, but was reported as {tag 49 code 11 ...}

The model's release 4.0 timing (END at s+22+2E, ``trec_active`` low at s+24+2E, the chip buffer
handed over at s+35+2E for a replay that starts at edge s) was taken from traces of the RTL, and
the same testbench passes both runs on case sets written with it (``make wide-schedules``). With the
committed release 3.0 schedules the same runs fail, on report edges and drops only
(``make wide-schedules-control``):

.. code-block:: text

   schedules-control: backpressure fails on release 3.0's schedules as expected, 4 report edges and 24 errors in all
   schedules-control: random fails on release 3.0's schedules as expected, 56 report edges and 65 errors in all

.. list-table:: Release 3.0 against release 4.0 (RTL, 1.0 ns)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
   * - testbench runs passed
     - 12 of 12
     - 10 of 12 (the two schedules open)
   * - identification latency, report interval (cycles)
     - 671, 937
     - 809, 937
   * - slot free after a 64-chip pulse's last beat (cycles)
     - 144
     - 283
   * - burst schedule (16 pulses), pulses dropped
     - 6
     - 9
   * - cells, area after synthesis (um2)
     - 48,502, 14,924.6
     - 48,802, 15,037.2

The committed case sets serve every release from one folder, and the locked testbench reads that
folder by name, so the two runs cannot pass on release 4.0 while they pass on release 3.0. They
stand in ``tb/pending`` for ``conchos_pcd_wide`` with this cause, and release 4.0 cannot reach a
sign-off pass while they do. Not checked here: the token-by-token comparison of the model's
release 4.0 timing covers the replays of these runs only.
