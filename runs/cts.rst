First clock tree
================

Run ``cts-pm9`` builds the clock tree on the placed database of
``place-pm9`` (commit 1dc406d) with the flow's settings (cluster size 8,
buffer distance 100 um) and repairs setup with the SDC read again after the
tree. It took 21 minutes, 16 of them in ``repair_timing``, which ended with
"RSZ-0062 Unable to repair all setup violations". From
``4_cts_final.rpt``:

.. code-block:: none

   Clock clk
      3.74 source latency u_engine0.u_samples.next_valid$_DFF_PN0_/CLK ^
     -2.33 target latency u_engine0.u_samples.g_capture[0].u_capture_gate.u_cell/CLK ^
      1.54 setup skew
   wns max -1.61
   tns max -79.35
   hold violation count 11530

.. list-table::
   :header-rows: 1

   * - Figure
     - place-pm9 (ideal clocks)
     - cts-pm9
   * - setup WNS, TNS (ns)
     - -0.06, -0.19
     - -1.61, -79.35
   * - hold endpoints failing
     - 484
     - 11,530
   * - largest ``clk`` insertion delay (ns)
     - 0
     - 3.74

Every failing setup path in the report starts or ends at a test port:
``test_mode`` into the asynchronous resets of the branch metric (-2.49 ns),
``scan_in[0]`` into the first flop of chain 0 (-3.43 ns), and the last flop
of chain 6 to ``scan_out[6]`` (-1.61 ns). The flow reads the functional SDC
with ``scan_en`` and ``test_mode`` free, so these ports are timed at the
functional budget of 2.8 ns against a clock that now arrives 2.3 to 3.7 ns
late, and repair spends its time on paths that sign-off holds off in
``func`` and times at 40 ns in ``shift``. The functional register paths
were not the limit.

The diagnosis for the next run: time the test ports in the flow at their
shift budgets against the ``clk`` tree, or give them the clock's insertion
delay as port latency, and build the tree with the SRAM branches tapped early
as the plan asks, so that the 3.7 ns insertion delay of the deepest gated
branches comes down. Hold is not repaired in this run.
