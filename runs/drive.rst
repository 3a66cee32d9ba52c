Drive ECO
=========

This page describes the stage's first form and its runs. Since ae4f825 the
stage also reads slew (its check is now ``eco/drive_limits.tcl``), runs in
rounds, puts a buffer after a driver over its limit that has no larger
size, and adds an antenna diode at each SRAM pin (:doc:`sram-diodes`).

Under the shift constraints of 50792b2, which time ``scan_en``, two
``sg13g2_buf_1`` of its tree broke the 300 fF capacitance limit at slow with
maximum RC in both revisions (312.2 and 305.1 fF, :doc:`scan-enable`). The
flow's design repair had judged those nets from its own view, where
``scan_en`` is free too, and left them. The drive ECO (``eco/drive.tcl``,
``make drive``) is a scripted stage on the flow's routed and filled
database. It reads the capacitance checks of both sign-off modes at slow,
each in a session of its own on the stage's extraction
(``eco/capacitance.tcl``), and gives each driver over its limit the next
drive strength of its cell. Every other cell is held while the resized
cells are legalized, the resized cells' nets lose their wires and are
routed again, the whole design is checked for antennas, the fill comes
back, and the result is extracted and checked once more. The stage stops
with an error if a pin is still over its limit, or if a driver over its
limit is not a buffer or an inverter with a larger size.

The check has been seen to catch a bad input twice. Its first form passed its
arguments wrongly, and the parser stopped on the report's error line
(``unparsed line '[ERROR STA-0521] positional arguments not supported.'``)
instead of reading it as a clean design. ``make test-drive-check`` at
479b442 runs it on the flow's database before the ECO, where it lists
``place40033/X`` at 312.17 fF and ``place40030/X`` at 305.06 fF against 300
in shift (run ``drive-check-bad``).

A run with ``--early`` from a checkout without the flow's final database
(``early-frozen``) passes, so the base configuration's new ``[frozen]``
section, whose start is that database, does not stop CI's early run.

Its result is the base revision: sign-off, the own checks, the hand-off
views and the late change read it from
``build/flow/results/ihp-sg13g2/mtd_top/drive``, and ``make signoff`` runs
the stage after the flow. The base's sign-off configuration compares it
with the flow's final database under ``[frozen]`` (ports, logic, clock tree
and outline). The late change's antenna rounds moved into
``eco/antenna.tcl``, which both ECOs use.

Limits of the stage: it reads capacitance alone, at the slow corner alone
(where both misses were, and where the wires are extracted at maximum
RC; sign-off's typical run read the worst pin at 269.2 fF against the same
300 fF), and it sizes buffers and inverters only. Slew and
fanout at any corner, and capacitance at typical and fast, are left to
sign-off. A flop over its limit stops the stage rather than being mended.

Run ``drive-rel7``
------------------

``make drive`` at 545bed7 on ``rel-7``'s final database (SHA-1 96764a33),
8 threads, with an early sign-off run of 4 jobs beside it: 9 minutes to the GDS, 2 min 26 s of
them in detailed routing. The stage's extraction reads the same figures as
sign-off's (``drive.rpt``)::

    base: drivers over their capacitance limit at slow (maximum RC)
      shift  place40033/X                               312.17 fF against   300.00 fF
      shift  place40030/X                               305.06 fF against   300.00 fF
    drive: place40033 sg13g2_buf_1 -> sg13g2_buf_2 at (803.04, 128.52) um
    drive: place40030 sg13g2_buf_1 -> sg13g2_buf_2 at (807.84, 113.40) um
    drive: place40033 legalized at (803.04, 128.52) um, moved 0.00 um
    drive: place40030 legalized at (807.84, 117.18) um, moved 3.78 um
    routing: 3 nets touched (net40034, net40026, net40023), 3 lost their wires
    routing: 0 antenna rounds, 0 diodes, 0 nets over the antenna rule
    result: drivers over their capacitance limit at slow (maximum RC)
    drive: 2 drivers sized, 0 pins over their limit after

``place40033`` had fill on its right and kept its place. ``place40030`` had
no free site beside it and moved one row up, 3.78 um. The detailed router
ended its first pass with 14 markers and its fourth with none. The worst
capacitance left in both modes is engine 1's reversal ``word[6]`` flop at
299.23 fF against 300, which the stage leaves, since it is under the limit
and a flop is not its to size.

Sign-off's ``frozen`` check counts 4 nets rerouted, one more than the
stage unwired. Comparing the nets of its start and final DEF files, the
fourth is the clock leaf net ``clknet_leaf_474_clk_regs``: the detailed
router moved about 26 um of its Metal2 wire near x 808 um, beside the
moved buffer, to Metal3 and Metal4. Its cells, places and sinks are
unchanged (``clock_tree`` passes), and the clock slew and the own clock
report read as before, to the digits given.

Run ``drive-repeat``: ``make drive`` again at 479b442 (the stage's scripts
unchanged since 545bed7) on the same database into an empty work folder,
8 threads, with a test run of 40 seconds beside it. Its final database,
DEF and netlist are byte for byte those of ``drive-rel7`` (``6_final.odb``
SHA-1 bdea0827). The two GDS files differ in 1,902 bytes, the first of
them in the library header's date; they were not compared shape by shape.
The late change's final database on the drive ECO's result is 18236cea
(``late-drive``).

Run ``late-drive``
------------------

``make late-change`` at 545bed7 on ``drive-rel7``'s result, 4 threads, with
the base's sign-off beside it: 31 minutes to the comparison. The change's
count is that of ``rel-6``: 71 cells added and 46 resized of 80,070
(0.146%), with the 2,290 clock cells and 7,411 registers unchanged
(``COMPARE PASS``). Its whole-design antenna check needed two rounds and 13
diodes, where ``rel-6`` on the flow's database needed all three and 15.

Sign-off
--------

Runs ``so-drive`` and ``so-late-drive``, ``signoff run ... --record`` at
38c48e9 (7 jobs each, 21 and 20 minutes). A first base run at 545bed7 was
stopped once ``electrical`` had passed its items and failed only the pending
row, which now matched nothing ("nothing fails under the pending row ...:
remove the row"); 38c48e9 removes the row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so-rel7`` and ``so-late-rel7`` (50792b2)
     - ``so-drive`` and ``so-late-drive`` (38c48e9)
   * - Verdict, base
     - SIGNOFF FAIL, ``electrical`` alone (28 pass)
     - SIGNOFF PASS, 30 checks (``frozen`` added)
   * - Verdict, late revision
     - SIGNOFF FAIL, ``electrical`` alone (29 pass)
     - SIGNOFF PASS, 30 checks
   * - Capacitance, shift, slow
     - 312.2 fF (``place40033``) against 300
     - 299.2 fF (engine 1's reversal ``word[6]`` flop) against 300
   * - ``frozen``, base against the flow's final database
     - not configured
     - 0 changes to ports, logic, clock tree and outline; 2 cells resized,
       1 moved, 4 nets rerouted
   * - ``changed_cells_pct``, late revision
     - 0.155
     - 0.155
   * - Setup, func, slow; hold, fast
     - +0.067 ns; +0.033 ns
     - +0.067 ns; +0.033 ns
   * - Shift setup slack, slow
     - +0.854 ns
     - +0.854 ns
   * - Clock slew, IR drop
     - 116.0 ps; 0.14%
     - 116.0 ps; 0.14%

``scan_en`` in shift (run ``se-drive``: ``flow/scripts/port_paths.tcl``,
OpenSTA on sign-off's final database, extraction and shift constraints of
``so-drive`` with propagated clocks, the worst paths from ``scan_en`` by
path group; the same read of the flow's final database with the drive
ECO's extraction of it gives the column before, from an uncommitted
earlier form of the script that read sign-off's copies of the SRAM views
and otherwise the same commands; the committed script read the same figures
again on the drive ECO's result). The script stops with an error on a port
that the design does not have.

.. list-table::
   :header-rows: 1

   * - Path group
     - Flow's final database
     - Drive ECO's result
   * - Setup at slow, 40 ns bound from ``reg_clk`` into ``clk`` flops
     - +20.87 ns (``u_engine0.u_reversal.word[20]`` SCE)
     - +21.12 ns (``u_engine0.u_traceback.bank_capture[26]`` SCE)
   * - Setup at slow, within ``clk``
     - +20.88 ns
     - +21.48 ns (sign-off's ``setup.rpt`` reads 21.4787)
   * - Setup at slow, within ``reg_clk``
     - +25.34 ns
     - +25.34 ns
   * - Hold at fast, ``clk`` flops
     - +8.25 ns
     - +8.25 ns
   * - Hold at fast, ``reg_clk`` flops
     - +8.10 ns
     - +8.10 ns

The sized buffers fed engine 0's reversal word register, whose paths were
the worst before; the traceback's capture register now has the worst.
:doc:`scan-enable` gave ``scan_en``'s hold at fast as +8.247 ns, which is
the ``clk`` flops' figure; the ``reg_clk`` flops have +8.10 ns on both
databases, and that is the worst ``scan_en`` hold.

Runs ``so-head`` and ``so-late-head``: both sign-offs again with
``--record`` at 05f8456, after the Makefile, the test target, the
measurement script and the records had landed, side by side with 7 jobs
each. Both end with SIGNOFF PASS and 30 checks passing (23 and 22 minutes),
and ``runs/signoff.csv`` is unchanged by them.

Own checks
----------

``make own-checks`` at 38c48e9 on the base (``own-drive``) passes: 7,411
flops shift through 8 chains, the four-state reset simulation, the clock
report at every corner of both modes (SRAM lead 0.401 to 0.655 ns at slow,
stream flops 0.121 ns before the register mean, register skew 0.772 ns,
as in ``rel-6``), the floorplan check and the TopMetal2 check.

``make own-checks-late`` at 38c48e9 on the late revision
(``own-late-drive``), run alone after the base's, passes: 7,411 flops
through 8 chains, the reset simulation, the clock report (SRAM lead 0.402
to 0.657 ns at slow; stream flops 0.106, 0.069 and 0.039 ns before the
mean at slow, typical and fast), the TopMetal2 check, the patched floorplan
check and the comparison with the drive ECO's result (``COMPARE PASS``).

Hand-off views
--------------

A first ``make views`` at 38c48e9 (``views-0``) stopped at once: make
looked for ``/6_final.odb``, because the drive ECO's folder was defined in
a makefile included after the rules that name its files as prerequisites.
43a6f52 includes it first. ``make views views-compare`` at 43a6f52 on the drive ECO's result
(``views-drive``): the Liberty views at three corners, the LEF abstract,
the SPEF files and the mode SDC files are written into the drive ECO's
results folder, and every port arc of the slow Liberty view lies within
0.4 ps of flat timing (``VIEWS COMPARE PASS``, tolerance 20 ps).

``make views-late views-compare-late`` at 43a6f52 on the late revision
(``views-late-drive``): the same views into the late change's results
folder, every slow port arc within 2.2 ps of flat timing (``VIEWS COMPARE
PASS``).

Run ``rel-8``
-------------

``make signoff`` at b8137d2 on a new machine, in a fresh clone with an
empty ``build/`` folder, 8 threads (the late change at 4); a CI run
(``ci-b8137d2``) shared the machine for the first 11 minutes. It ends with
exit 0 after 2 h 43 min, within the aim of 4 hours:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make finish``
     - 1 h 46 min
     - ``5_2_route.odb`` b31b97da and ``6_final.odb`` 96764a33, byte for
       byte those of ``rel-6`` and ``rel-7``
   * - ``make drive``
     - 7 min
     - ``6_final.odb`` bdea0827, byte for byte that of ``drive-rel7``
   * - ``make late-change``, beside the base's sign-off and own checks
     - 26 min to the comparison
     - ``6_final.odb`` 18236cea, byte for byte that of ``late-drive``;
       71 added and 46 resized of 80,070 (0.146%), ``COMPARE PASS``
   * - Base sign-off with ``--record``, 7 jobs
     - 17 min
     - SIGNOFF PASS, 30 checks
   * - Late sign-off with ``--record``, 7 jobs
     - 17 min
     - SIGNOFF PASS, 30 checks
   * - ``make own-checks``, ``make own-checks-late``
     - 6.3 and 6.5 min
     - pass on both revisions

Neither record run changed ``runs/signoff.csv``. The drive ECO and the late
change ran the ECO stages' shared routing code of 1aa569e, which replaced
each stage's own copy: their databases equal those of the runs before it,
so the change left the result as it was. The drive ECO's lookup of the
next drive strength still repeats that of ``eco_corridor_drivers`` in the
flow's ECO stage (``flow/scripts/eco.tcl``); it is left there, so that the
flow's stage inputs do not change after its runs.
