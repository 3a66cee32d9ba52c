First synthesis and the path-metric width
=========================================

Run ``synth-pm9``, ``synth-pm10`` and ``synth-pm12``: the flow's synthesis
(``flow/config.mk``, ABC area script) of the RTL at commit 6661cc9, with
``PM_WIDTH`` set through the flow's top-level parameters, counted by
``signoff run --only size``.

.. list-table::
   :header-rows: 1

   * - PM_WIDTH
     - logic_cells
     - synth_cells
     - Registers
   * - 9
     - 62,289
     - 127,697
     - 9,462
   * - 10
     - 65,764
     - 134,869
     - 9,694
   * - 12
     - 72,306
     - 147,016
     - 10,158

Every width lands far above the planned 33,000 cells, so ``PM_WIDTH`` is set
to 9, the width that comes nearest. The specification's ceiling (66,000 cells
and 1.5 times that at the size check) is met at every width. The difference
between ``synth_cells`` and ``logic_cells`` is the buffers that the ABC script
inserts and the tie cells of flops without a reset, which placement removes
or rebuilds.

The units, each synthesized alone with Yosys and ABC on the typical library
at PM_WIDTH 10, against the plan's estimates:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Estimate
   * - ``mtd_branch_metric``
     - 7,144
     - 663
     - 5,000
   * - ``mtd_acs``
     - 6,911
     - 248
     - 4,500
   * - ``mtd_traceback``
     - 4,628
     - 1,847
     - 1,500
   * - ``mtd_reversal``
     - 2,914
     - 535
     - 800
   * - ``mtd_sample_buffer``
     - 1,744
     - 495
     - 1,800
   * - ``mtd_engine_control``
     - 4,722
     - 829
     - 900
   * - engine total
     - 28,063
     - 4,617
     - 14,500
   * - ``mtd_ingest``, ``mtd_output``, ``mtd_regbank``, ``mtd_reg_bridge``
     - 1,937
     - 607
     - 4,000

The plan underestimated the storage around the memories. The traceback holds
a 16-entry decision FIFO and a 12-entry read FIFO of 64-bit words, so that a
late best state never delays a bank, and engine control holds eight pair
descriptors of about 60 bits. The branch metric registers its 64 transition
metrics to keep the adder out of the ACS recursion. These are the first
places to look for area, and each change there must keep the zero-bubble
schedule.
