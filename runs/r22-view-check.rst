R22: models for both modes, derated and checked against the block
==================================================================

``make views view-table-control`` with three jobs of four threads, then ``make view-trial`` and
``make view-trial-bad``, on commit 60e4805, from the final layouts of R9/R10 (release 1.0),
R10/R11 (release 1.1), R14 (release 2.0) and R19 (release 3.0), whose DEFs were unchanged. From
empty view folders the whole run took 8 minutes, of which the view trial about 1.5.

Each release now has a functional and a shift model at SS, TT and FF. The writer's
clock-to-output and clock tree tables were derated by factors of 1.0480 to 1.0518 (late) and
0.9500 to 0.9519 (early), all within 0.005 of the block's 1.05 and 0.95. The alignment with the
interface's drivers and loads then moved 36 to 173 arcs a model:

.. list-table:: Largest moves, ps (SS)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - reset setup arcs, func and shift
     - long-wire input, hold and setup
     - other arcs
   * - 1.0, 1.1
     - +244.7, +302.1
     - ``scan_in[6]`` +11.9, -13.4
     - under 0.5 (shift outputs)
   * - 2.0
     - +252.7, +309.6
     - ``scan_in[4]`` +6.9, -7.7
     - under 0.5
   * - 3.0
     - +236.9, +288.2
     - ``scan_in[3]`` +9.0, -10.1
     - under 0.5

The check passed for all four releases in both modes at every corner. Release 3.0, functional
mode (excerpt of ``build/compact/views/liberty_vs_block_func.txt``):

.. code-block:: text

   group                        ports clock           check           |  SS model    block  optimism |  FF model    block  optimism
   clk_smp clock                    1 clk_smp         insertion max   |     294.5    294.5      +0.0 |     178.1    178.1      +0.0
                                      clk_smp         least period    |     946.0    946.0      +0.0 |     512.0    512.0      +0.0
                                      clk_smp         pulse high      |     124.6    101.9     -22.7 |      61.4     46.9     -14.5
   scan_in                         16 clk_reg,clk_smp setup slack     |     549.7    549.7      +0.0 |     593.5    593.5      +0.0
                                      clk_reg,clk_smp hold slack      |    -180.6   -180.6      +0.0 |    -126.1   -126.1      +0.0
   rst_smp_n, rst_reg_n             2 -               setup slack     |     914.6    914.6      +0.0 |     956.1    956.1      +0.0
   rpt_* outputs                   65 clk_smp         setup slack     |    -106.3   -106.2      +0.0 |     146.2    146.3      +0.0
   Result: PASS

(The port delays count from the clock port here, so ``rpt_valid``'s setup slack reads 106 ps
below its interface figure, and the model and the block alike.) The largest optimism of any row on
any release was 0.2 ps, at outputs at TT or FF and at ``scan_en`` in release 2.0's shift mode.
The pulse widths were 10.4 to 31.4 ps pessimistic against bounds of 11.3 to 36.5 ps.

The check seen failing
----------------------

``make view-table-control`` on release 1.0 ran the check on the writer's own functional models,
without the derate and the alignment, and it failed on 39 rows, as it must:

.. code-block:: text

   Result: FAIL
   - func SS clk_smp clock insertion max: the model is optimistic by 14.9 ps at clk_smp (fall), over the limit of 1.0 ps
   - func SS scan_in hold slack: the model is optimistic by 11.9 ps at scan_in[6] (rise), over the limit of 1.0 ps
   - func SS scan_in setup slack: the model is pessimistic by 13.4 ps at scan_in[6] (rise), over the bound of 0.5 ps
   - func SS rst_smp_n, rst_reg_n setup slack: the model is optimistic by 244.7 ps at rst_smp_n (fall), over the limit of 1.0 ps
   - func SS rpt_* outputs setup slack: the model is optimistic by 30.3 ps at rpt_data[23] (fall), over the limit of 1.0 ps
   - func SS reg_* outputs hold slack: the model is optimistic by 27.7 ps at reg_rdata[13] (rise), over the limit of 1.0 ps
   view-table-control: PASS, the check failed on the models without the derate step

Earlier in the same work the check failed on release 3.0 for two faults of its own, both fixed
before this run: the falling clock arrival was read without the half period (500 ps of apparent
insertion delay), and an output table was read at the chip's load alone, without the pin's own
capacitance that the timer adds (1.1 ps of apparent optimism at ``rpt_valid``, SS). The second
fault also stopped the derate step on release 3.0's shift model, whose ``scan_out`` pins carry
22.9 fF of their own: 60 tables strayed from the derate, such as ``scan_out[0]`` at 585.28 ps in
the block over 544.31 ps in the table (1.0753 against 0.95). With the pin's capacitance counted,
every factor lies within 0.002 of the derate.

View trial
----------

``make view-trial`` passed every check on every release: both readers read all views, the pins,
supply pins and feed points agree with the documents, the test top abuts all 319 pins, the ten
SRAM cells are the abstracts that the notes name, and the models agree with the netlist timed
under the SDC views within 0.2 ps wherever the model could be optimistic. The reference arrival
that the notes now give differs from the SDC views' by 0.1 ps at most. The outputs read up to
48.2 ps pessimistic there (``scan_out[12]``, shift, SS), the clock reconvergence credit that the
SDC view's reference pin gives the netlist and a Liberty model cannot carry. ``make view-trial-bad`` passed: the moved ``rpt_valid`` failed the
pins check and the test top in both layout tools.

Before the reference arrival was taken as the SDC views give it, the trial failed on every
release, by 2.8 to 3.4 ps at SS and up to 8.2 ps at FF (release 1.1, shift mode). The notes had
given the arrival without the interface's driver on the clock port and at each corner's own
register.

Not run here: the sign-off command (no layout changed).
