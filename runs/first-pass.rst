First full pass
===============

This pass takes the placed database of ``place-pm9`` (RTL and placement
of commit 4441258) through the clock tree, routing and GDS, and then runs the
whole sign-off. Each stage restarts from the database of the stage before,
so the runs below share their placement.

Clock tree with early SRAM clocks (``cts-tap``, commit cffb76d)
----------------------------------------------------------------

The first tree (:doc:`cts`) spent its repair on test-port paths. The flow's
SDC now holds ``test_mode`` at 0, because no sign-off mode times a path from
it, and times ``scan_en`` from the clock edge. After the tree,
``flow/scripts/sram_clock_tap.tcl`` moves each SRAM clock pin up the chain of
delay buffers that the tree builder had inserted to balance it, to the net
that clocks it about 0.5 ns before the register mean. The 50 buffers that
were left without a load are removed.

.. code-block:: none

   SRAM clock tap: register mean 3.786 ns, SRAM target 3.286 ns
   SRAM clock tap: moved 16 SRAM clock pins, removed 50 buffers
   [INFO RSZ-0032] Inserted 792 hold buffers.
   Took 198 seconds: repair_timing -setup_margin 0.0 -hold_margin 0.05 ...

The tree stage took 8 minutes in place of 21. The project's clock report
(``flow/scripts/clock_report.tcl``, placement parasitics) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Register mean (ns)
     - Register skew (ns)
     - SRAM lead on the mean (ns)
     - Decided-bit flops against the mean (ns)
   * - slow
     - 3.787
     - 0.562
     - 0.463 to 0.579
     - -0.016 (earlier)
   * - fast
     - 1.981
     - 0.372
     - 0.176 to 0.280
     - -0.007 (earlier)

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ``func``
     - ``cts-pm9``
     - ``cts-tap``
   * - setup WNS, TNS (ns)
     - -1.61, -79.35
     - -0.31, -4.31
   * - hold WNS (ns)
     - 11,530 endpoints failing
     - +0.05
   * - failing setup paths
     - test ports
     - pair opening in the sample buffers

Every remaining setup miss ends in ``write_word`` or ``done_word`` of a
sample buffer, from ``u_ingest.head_beat``: the head beat's track selects
the pair's two offsets from the 16 in the register bank (about 1.6 ns), then
come the offset difference, the first ring word and its increment. The
launching flop is clocked 0.5 ns after the capturing one.

Global routing
--------------

``grt-1`` (commit cffb76d) reserved 0.65 of Metal2, 0.5 of Metal3 and 0.15
above, as the flat blocks that we had routed before. It did not converge:
after 25 of the 30 extra iterations 4,511 vertical and 1,166 horizontal
gcells still overflowed (5,957 and 2,527 tracks), nearly all over the
survivor and reversal banks of both stacks, where only the 60 um channels
carry vertical tracks and every SRAM pin escapes on Metal2. The run was
stopped.

``grt-2`` (commit 8378035) kept more of the lower layers (0.35, 0.3, 0.1).
The overflow halved (2,212 vertical and 818 horizontal tracks after 15
iterations), and what was left sat over engine 1's survivor banks and the
east side of the center band next to them. It was stopped as well.

``grt-3`` (commit 56977b3) reserved 0.2 of Metal2 and Metal3 and 0.1 above.
Its overflow stayed between 1,900 and 2,600 tracks from pass to pass, and
after each 30 passes the router took the tree's wide-spacing rule off one
more clock net and started another 30. It was stopped after three such
rounds. In the congestion report most overflowing gcells have a capacity of
0 and a usage of 1: they lie over a survivor bank, and the net that crosses
them joins the same pin of two banks in different channels, for example

.. code-block:: none

   violation type: Vertical congestion
       srcs: net:net41374
       comment: capacity:0 usage:1 overflow:1
       bbox = (2124.0000, 237.6000) - (2131.2000, 244.8000) on Layer -

``grt-4`` (commit 0238051) took the wide-spacing rule off every clock net
before routing. It ended after 30 passes with 3,001 tracks of overflow
(Metal2 1,457, Metal3 606, Metal4 887, Metal5 51), at 21% of the routing
resources in use and 6.71 m of wire. Metal4 and Metal5 carry 3% and 8% of
their tracks, so the overflow is local to the channels and their mouths,
not a shortage of tracks over the die. Its incremental repair then spent
over 15 minutes rerouting the congested channels for 211 buffers, and it
was stopped too.

``grt-5`` (commit fc8981d) runs 10 passes and no repair after global
routing, and detailed routing starts from it with the overflow left, which
breaks our own rule of routing only without overflow. We took that step so
that the first pass reaches a GDS and a whole sign-off run in this session.
The cure for the overflow is in the floorplan and is left for the next pass:
the shared address and data nets of the survivor banks should reach each
bank from the centre band, and engine 1's logic should be kept off the mouth
of its survivor channels (the ACS region that the placer rejected).

``grt-5`` needed two more changes before it wrote its database: the stage's
incremental reroute after power recovery has no ``-allow_congestion`` and
stopped on the overflow (GRT-0116), so ``route_adjust.tcl`` adds the flag to
each incremental end, and the reroute after antenna repair ran past 15
minutes, so antennas are repaired after detailed routing only (commits
0c42f3c and 747d893). It ended with 1,888 tracks of overflow (Metal2 620,
Metal3 437, Metal4 650, Metal5 181). Timing at global route, without repair,
from ``5_global_route.rpt``:

.. code-block:: none

   tns max -701.26
   wns max -5.90
   hold violation count 234

The worst path ends at ``A_DIN[23]`` of a survivor bank of engine 0, whose
net has been routed round the stack: its last buffer drives 0.61 pF at a
slew of 1.48 ns, and the pin sees 5.0 ns. Those detours are what the
skipped repair would have rebuffered.

Detailed routing (``drt-1``)
----------------------------

Detailed routing started from ``grt-5`` at 30 passes at most. Markers after
each pass, from the router's log:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Markers
     - 40,403
     - 16,490
     - 14,454
     - 1,105
     - 840
     - 825
     - 770
     - 727
     - 719
     - 684
     - 660
     - 655
     - 620

The first pass took 14 minutes, the later ones 1 to 8 minutes each while
other runs shared the machine. From the fourth pass on the count falls by
only a few percent a pass, which is what the global overflow over the SRAM
channels predicts. The run had not ended when this record was written, so
there is no routed database, GDS or DRC count from it yet, and the whole
sign-off has not been run on a routed layout. The run was stopped with the
session after 13 passes.

Sign-off on the global-route database (``logic-grt``)
------------------------------------------------------

The checks that need no routing were run on the database of ``grt-5``
(``signoff --only`` with a copy of the configuration that points
``files.odb`` at it).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass; 100% of lines and branches, 28 of 30 and 17 of 20 mutants
   * - gatesim, size, equiv, structure, crossings
     - pass; structure after the register port's unused bits were listed
   * - placement, macros
     - pass; 89,536 placed cells, 1.44 mm2 of cells, 57.4% utilization
   * - grid
     - fails on 32,100 supply pins of cells added after the grid (tree,
       repair and hold buffers); the final stage runs ``global_connect``
   * - rtl
     - fails: 220 ACS registers' next states differ. Synthesis names the
       bits of the unpacked arrays ``metric``, ``dec``, ``group_metric`` and
       ``group_member`` otherwise than the RTL, and 18 registers on each
       side have no partner. ``equiv`` against the synthesized netlist and
       ``gatesim`` pass, so we read this as a pairing fault of our names,
       not as proved.
   * - sdc, constrained, exceptions
     - could not run: they extract parasitics, and the database has no
       routed net

Project's own checks
--------------------

None of them has run on a final layout yet. What they gave on the earlier
databases, the newest being that of ``grt-5``, and on their bad inputs:

.. list-table::
   :header-rows: 1

   * - Check
     - On the design
     - On a bad input
   * - scan shift (``make scan-shift``)
     - passes on the netlists of the ``cts-pm9`` tree and of ``grt-5``:
       chains of 1,345, 1,346, 1,345, 1,346, 1,345, 1,346, 1,346 and 43
       flops, 9,462 in all (4 minutes in Icarus)
     - fails on chain 3 with one flop's ``SCD`` tied to 0
   * - four-state reset (``make reset-x``)
     - passes on the synthesized netlist and the ``cts-pm9`` and ``grt-5``
       netlists;
       ``m_axis_tlast`` stays unknown while ``m_axis_tvalid`` is 0, which
       AXI4-Stream allows, and the check requires it known only with
       ``tvalid``; the RTL does not compile in Icarus (unpacked array
       parameters)
     - fails with the reset of ``s_axis_tready`` or of ``reg_ack`` tied off
   * - clock report (``make clock-report``)
     - passes on ``cts-tap`` at the slow and fast corners (placement
       parasitics). On the ``grt-5`` database it fails at the slow corner:
       SRAM lead 0.13 to 0.60 ns and register skew 0.82 ns, against 0.46 to
       0.58 and 0.56. The tree is the same. The likely cause, not yet
       confirmed, is that its nets lost their wide-spacing rule in
       ``grt-4`` and are now estimated as narrower wires.
       The typical and fast corners and the shift mode pass.
     - fails on the ``cts-pm9`` tree: SRAM clocks -0.24 to -0.01 ns behind
       the register mean
   * - TopMetal2 (``make check-topmetal2``)
     - no GDS yet; the kit's three SRAM layouts have no shape on it
     - fails on a test layout with one TopMetal2 strap
   * - floorplan (``make check-floorplan``)
     - passes on ``place-pm9``
     - fails on the spoiled database of ``make test-check-floorplan``

What comes next
---------------

1. Floorplan: the survivor banks' shared address and data nets must reach
   each bank from the centre band, not from bank to bank across the stack,
   and engine 1's logic must stay off the mouth of its survivor channels.
   Global routing must then end without overflow.
2. Repair after global routing, which this pass skipped, and a scripted ECO
   on the routed database for the last setup and hold misses.
3. Register names of the ACS arrays kept through synthesis, so that ``rtl``
   can pair them.
4. The whole ``signoff run`` on the routed layout, and the project's own
   checks on the final netlist and GDS.
