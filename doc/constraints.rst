Timing constraints
==================

``mtd_top`` is timed in two modes, each with its own SDC file. In ``func``
(``constraints/func.sdc``) ``clk`` runs at 6.944 ns and ``reg_clk`` at 20 ns,
and ``scan_en`` and ``test_mode`` are held at 0 by case analysis. In ``shift``
(``constraints/shift.sdc``) both clocks run at 40 ns, ``test_mode`` is held at
1 and ``scan_en`` is free, so the shift paths, the capture paths and the
``scan_en`` tree are all timed at the tester's period. The clocks are
asynchronous in both modes. Every port is driven by
an ``sg13g2_buf_4`` and loaded with 20 fF, and cells and nets are derated by
5% early and late.

The flow reads the functional constraints with ``scan_en`` left free, so
that its repairs see the scan paths as well, timed there at the functional
period, which is stricter than shift. The flow's own file
(``flow/mtd_top.sdc``) holds ``test_mode`` at 0, because no sign-off mode
times a path from it (it is 0 in ``func`` and 1 in ``shift``). It times
``scan_en`` from the clock edge with no input delay at the functional period,
so that repair does not build a fast tree that no mode needs. That figure is
the flow's alone. The ``scan_en`` tree is signed off in ``shift``.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers
(``at_mean_arrival``), so a budget is the time left outside the block whatever
the clock tree's insertion delay turns out to be.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 0.0, 2.8
     - 0.0, 2.8
   * - ``reg_*``
     - ``reg_clk``
     - 0.0, 9.0
     - 0.0, 9.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 0.0, 2.8
     - 0.0, 2.8
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 0.0, 9.0
     - 0.0, 9.0
   * - ``rst_n``, ``reg_rst_n``
     - ``clk``, ``reg_clk``
     - 0.0, bounded as below
     -

The stream and register budgets are the specification's. The scan chain
ends have no functional budget of their own. They are given the budget of
the interface on the same clock, so that the flow, which leaves ``scan_en``
free, builds them for the functional clock. ``scan_en`` and ``test_mode`` are
constants in ``func`` and have no budget there. ``constraints/func.sdc``
gives both the ``clk`` interface's delays. The one on ``scan_en`` serves the
flow alone, where its paths into ``reg_clk`` flops fall under the crossing
bound below. The flow holds ``test_mode`` at 0 too, so the one on
``test_mode`` times nothing.

In shift mode the tester runs both clocks in phase from one 40 ns cycle. It
drives every input 10 ns after the clock edge and strobes every output 10 ns
before the next edge, each with a skew of 2 ns. That gives the same budget
to every port, on the clock of its chain or interface, and leaves 28 ns of
the 40 ns cycle for a path from an input to a flop or from a flop to an
output.

.. list-table:: Shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
   * - streams, ``rst_n``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 8.0, 12.0
     - 0.0, 12.0
   * - register port, ``reg_rst_n``, ``scan_en``, ``scan_in[7]``,
       ``scan_out[7]``
     - ``reg_clk``
     - 8.0, 12.0
     - 0.0, 12.0

The output minimum of 0 ns is kept, although the strobe would allow more,
so that an output never changes within the clock edge it is launched from.
In shift mode ``test_mode`` hands the flop resets to the tester, so the reset
pins are ordinary tester inputs with recovery and removal checks.

``scan_en`` is 1 while the chains shift and 0 in each capture cycle, so it
switches on every pattern. It reaches the flops and clock gates of both
clocks, so it takes the tester's delays on both, and each domain's paths are
timed from its own clock's edge. With ``scan_en`` free, the functional paths
are timed in shift as well, which covers the capture cycle at the tester's
period.

``test_mode`` is static. It is set before a test starts and held at 1
through it, so both modes hold it by case analysis, it has no budget, and no
mode times it. The shift file gives it the tester's delays with the other
inputs, and under case analysis they time nothing.

Exceptions
----------

Each exception below stands with a comment in the SDC files and applies in
both modes unless stated. There is no false path on whole clocks and no clock
group.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` 6.0 ns from ``reg_clk`` to
       ``clk`` and from ``clk`` to ``reg_clk``, with ``set_false_path -hold``
       on the same pairs
     - The request and acknowledge of the register port cross through
       two-flop synchronizers, and the address, write data and read data are
       held stable from before the request until after the acknowledge, at
       least two cycles of the receiving clock. The crossings have no clock
       relation to meet. A bound below one ``clk`` period keeps each crossing
       wire settled before the synchronizer's output can use it. In the flow,
       where ``scan_en`` is free, its paths into ``reg_clk`` flops fall under
       the same bound.
   * - ``set_max_delay -ignore_clock_latency`` 40.0 ns from ``clk`` through
       ``scan_en`` to ``reg_clk`` and from ``reg_clk`` through ``scan_en`` to
       ``clk`` (shift mode)
     - ``scan_en`` has input delays on both clocks, and each domain's paths
       are timed from its own clock's edge. Seen from the other clock's edge
       they would fall under the 6 ns crossing bound, which no tester input
       meets, so they are bounded by one tester cycle instead.
   * - ``set_max_delay -ignore_clock_latency`` 5.0 ns from ``rst_n`` and
       10.0 ns from ``reg_rst_n``, with ``set_false_path -hold`` from each
       (functional mode)
     - With ``test_mode`` at 0 each reset pin feeds only the first stage of
       its domain's three-stage synchronizer, so its arrival has no clock
       relation. Each bound is under one cycle of the reset's clock, which
       keeps the edge of margin in the minimum reset length of the
       specification (4 cycles for three stages).
   * - ``set_case_analysis`` on ``scan_en`` (functional mode) and
       ``test_mode``
     - ``scan_en`` is 0 in functional operation. ``test_mode`` is static
       through a test, at 0 in ``func`` and at 1 in ``shift``.

The flow holds ``test_mode`` at 0 as ``func`` does, so the reset bounds there
cover only the paths into the synchronizers' first stages, and no run times
the raw reset paths to the flop reset pins against them. In ``shift`` those
paths are tester inputs with recovery and removal checks at 40 ns.
