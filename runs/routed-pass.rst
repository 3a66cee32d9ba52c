First full pass, routed
=======================

The first attempt at this pass (:doc:`first-pass`) did not get through
global routing: the 60 um SRAM channels left 1,888 tracks of overflow. This
record follows the pass that reached a routed layout, from synthesis of
commit 63484b2 (the ACS arrays packed, so that synthesis keeps their
register names) with the floorplan, routing and ECO settings of commits
12a958f and ced073c. All flow runs use 7 threads up to global routing and 12
from detailed routing on, but for the side runs ``noeco`` (3) and ``eco-2``
(4).

Synthesis (``synth-acs``, commit 63484b2)
-----------------------------------------

Packing ``metric``, ``group_metric`` and ``group_member`` and reading the
group members from ``metric`` without an alias net gives every ACS register
its RTL name. The sign-off's ``rtl`` check on the synthesized netlist (run
``rtl-synth``) passes 7 of 7 items, where run ``logic-grt`` had failed 220
registers. The synthesized cell area is 964,502 um2 (956,978 before), which
moves the outline to a core of 2731.68 x 1708.56 um and a die of 2751.84 x
1731.24 um at 47%.

The function runs on this RTL (``function-4``): lock, design, bench (16 of
16), coverage (100% of lines and branches) and mutants (28 of 30, control
18 of 20, one more proved equivalent) pass.

Floorplan: wider channels (``grt-6a`` and ``grt-6``)
----------------------------------------------------

The overflow of ``grt-5`` sat in gcells of zero capacity over engine 1's
survivor and reversal macros: about 25 nets a gcell row crossed the macros
straight from one channel to the next. They were the survivor banks' shared
write data and mask (one driver, pins in two channels) and logic that the
placer had put in one channel with loads in the other. The channels were
widened from 60 to 100 um and their density cap lowered from 40% to 25%,
which leaves horizontal room in the channels for the detour round the
stack's inner end. The stack is then 1335.8 um tall, and the same core holds
it. Two runs from the same synthesis went side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - Halo on the inner side
     - Setup WNS after the tree (ns)
     - Global-route overflow
   * - ``grt-6a``
     - 40 um
     - -0.088
     - 0 after 11 or more extra passes (stopped there)
   * - ``grt-6``
     - 60 um
     - +0.001
     - 0 after 11 extra passes

``grt-6`` is kept (``MACRO_PLACE_HALO = 60 60``). With no overflow left, the
repair after global routing and the antenna repair run again. At global
route after repair (global-route parasitics, slow corner):

.. code-block:: none

   Total overflow 0; Metal2 33.9%, Metal3 40.8%, Metal4 3.0%, Metal5 5.9% used
   repair_timing: 614 buffers inserted, 632 cells resized, 313 pin swaps
   setup WNS -0.317 ns, TNS -2.94 ns, 64 endpoints; hold WNS -0.034 ns, 1 endpoint
   antenna repair: 226 violations, 57 diodes, 0 left
   89,539 instances, 57.3% utilization

The setup misses left are on the pair opening of the sample buffers
(``u_engine0.u_samples.write_word``), as after the tree.

The sign-off's checks that need no routing, on the ``grt-6`` database (run
``logic-grt6``): placement, size, structure, crossings, equiv, macros,
gatesim (24 of 24) and rtl (7 of 7) pass; grid fails on 31,792 supply pins
of cells added after the grid, which the final stage's ``global_connect``
ties.

The project's clock report on the ``grt-6`` database (global-route
parasitics, ``func``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register mean (ns)
     - Register skew (ns)
     - SRAM lead on the mean (ns)
     - Decided-bit flops against the mean (ns)
   * - slow
     - 3.588
     - 0.634
     - 0.427 to 0.674
     - +0.051 (3 of 39 later than the mean)
   * - fast
     - 1.769
     - 0.557
     - 0.115 to 0.311
     - +0.053

The stream flops later than the mean are why the ECO stage moves such flops
up their clock chain (commit ced073c); on ``grt-6`` with global-route
parasitics that moved the three and left none later than 0.03 ns before the
mean.

Detailed routing (``drt-2``)
----------------------------

From the ``grt-6`` database at 12 threads, 52 minutes with the antenna
rounds. The router's markers by pass, then the antenna rounds after it
(each a diode insertion and an incremental detailed route):

.. code-block:: none

   pass 0..4      37,996  17,209  15,162  314  0
   antennas       46 violations, 65 diodes; markers 1,035  99  53  0
   antennas       3 violations, 3 diodes; markers 28  1  0
   check_antennas 0 net and 0 pin violations

At the slow corner on extracted parasitics the routed design missed setup by
2.126 ns (TNS -89.85 ns, 106 endpoints). The worst paths end on the
traceback's read FIFO of engine 0, through a ``sg13g2_nand3_1`` that drives
0.294 pF at 3.95 ns of slew: the gate sits in one survivor channel and its
load in the next, 381 um apart as the crow flies, and the routed wire goes
round the stack's inner end. Global routing had not shown it (-0.317 ns at
``grt-6``).

ECO on the routed database (``eco-1``, commit 23c0d7a)
------------------------------------------------------

``flow/scripts/eco.tcl`` runs ahead of fill. Extraction runs in a process of
its own (in the same session it left nets that the router then found broken,
DRT-0206). The first attempts stopped twice and are kept out of the table:
after the stream taps the resizer failed on stale estimates (EST-0104), and
with the edits made before the incremental global route, the nets of the new
buffers got no route ("unrouted nets"). The stage that ran:

.. code-block:: none

   routed, before the ECO       setup WNS   -2.126 ns  TNS    -89.850 ns  hold WNS   -0.000 ns
   stream flops: register mean 3.251 ns, 3 of 39 later than 3.221 ns, 3 moved up their clock chain
   round 1: 20 cells added, 174 changed, 0 removed, 1197 nets rerouted
   after round 1                setup WNS   -0.738 ns  TNS    -19.908 ns  hold WNS    0.000 ns

repair_design buffered 7 nets of the 21 slew and 53 capacitance misses, and
sizing took 80 cells up. The incremental detailed route ended with no
marker (1,234, 112, 100, 0 by pass). Setup is still missed on the same
cross-channel nets: sizing cannot shorten their wire, and rebuffering, which
could, stops on the global routes of wired nets (RSZ-0074), so the ECO runs
sizing and pin swaps only. The cure is in placement: keep the traceback's
FIFO logic out of the survivor channels, or give those nets per-channel
drivers.

On the flow's ``gcd`` example, used to try the stage, one variant of it
crashed in the global router's incremental bookkeeping during a pin swap
(signal 11 in ``grt::GlobalRouter::addDirtyNet``); the run on ``mtd_top``
did not. That weakness of the stage is open.

The final stage's report (``6_report``, the flow's own multi-corner view):
setup WNS -0.738 ns, TNS -19.91 ns, 54 endpoints; hold WNS +0.000 ns;
33 slew and 53 capacitance misses; worst static IR drop 0.51% on VDD;
89,627 instances, 57.3% utilization; 125 antenna diodes.

The project's own checks on the final database (``make own-checks``)
--------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``eco-1``
   * - scan shift (``tests/scan``, Icarus, ``6_final.v``)
     - PASS: 9,511 flops shifted through 8 chains
   * - four-state reset (``tests/reset``, Icarus, ``6_final.v``)
     - PASS: no control output unknown after reset; ID read 4d540009
   * - floorplan and utilization (``flow/scripts/check_floorplan.tcl``)
     - PASS after two fixes to the check (commit 5c51a42): it counted fill
       in the channel density (91 to 94% full, logic 12 to 16%) and lost
       the scan chains at the first hold delay cell. Chains of 1,352 or
       1,353 flops and 43; utilization 57.3%
   * - TopMetal2 (``flow/scripts/check_topmetal2.py``, ``6_final.gds``)
     - PASS: no shape on TopMetal2 or TopVia2
   * - clock report (``flow/scripts/clock_report.tcl``, ``6_final.spef``)
     - FAIL at every corner of both modes on the stream flops, listed in
       ``signoff/pending``

.. code-block:: none

   corner slow mode func
   clk      registers   9468  min  2.938  mean  3.251  max  3.442  skew  0.504 ns
   clk      SRAMs         16  min  2.609  mean  2.705  max  2.781  lead on the register mean  0.470 to  0.642 ns
   clk      stream        39  min  3.150  mean  3.273  max  3.304  latest against the register mean +0.053 ns
   reg_clk  registers     43  min  0.729  mean  0.744  max  0.762  skew  0.032 ns
   FAIL clk decided-bit stream flops are clocked up to 0.053 ns after the register mean
   corner fast mode func
   clk      registers   9468  min  1.374  mean  1.504  max  1.644  skew  0.270 ns
   clk      SRAMs         16  min  1.221  mean  1.275  max  1.354  lead on the register mean  0.150 to  0.283 ns

The ECO stage had counted only three of the 39 stream flops as late, from
its own extraction before the round; after the round their mean is 0.022 ns
past the register mean. The three moved pins load the nets above them, which
is the likely cause (not confirmed).

Side run ``eco-2`` (ECO with antenna repair)
--------------------------------------------

After ``signoff-1`` showed four antenna misses on nets that the ECO had
rerouted, the stage got the routing stage's antenna loop (check, diodes,
detailed route, up to five rounds). Run from the same routed database in a
separate build folder, it found the four and inserted four diodes. It is
not the database of ``signoff-1``.

Whole sign-off (``signoff-1``)
------------------------------

``signoff run signoff/mtd_top.toml --record -j 10`` on the final database of
``eco-1``, started at commit 23c0d7a with the pending list of 4ba4edb. The
checks in the order they ended:

.. code-block:: none

   PASS  lock, design, size, structure, equiv (6 of 6), bench (16 of 16), crossings (7 of 7),
         coverage (3 of 3), placement, grid (7 of 7), parasitics, corners (12 of 12), power,
         gatesim (24 of 24), exceptions, constrained (19 of 19), sdc (21 of 21), ir, macros,
         mutants (28 of 30, control 18 of 20)
   N/A   rebuilt, frozen (nothing listed)
   FAIL  antenna      4 nets: net45380 at an SRAM A_DIN (ratio 225), _071810_ (215),
                      scan_in[1] on Metal5 at hold49308/A (718) and one more
   FAIL  electrical   4 of 19 items: slew (47 pins, worst 4.35 ns), capacitance (87 pins,
                      worst 332.8 fF; SRAM A_DOUT up to 95 fF against 64), fanout (2 clock
                      buffers of a gated distance clock drive 16)
   FAIL  clocks       14 of 16 items: clock slew 237 ps against 150 at typical on 25 pins
   FAIL  lvs          11 of 12 items: one VDD to VSS short reported at FILLER_37_4590
   FAIL  rtl          7 of 8 items: only the stale pending row (removed since)

From the run's timing reports (worst slack per corner, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -1.456
     - +0.050
   * - func
     - typical
     - +2.181
     - +0.009
   * - func
     - fast
     - +2.938
     - -0.013
   * - shift
     - slow
     - +0.102
     - +0.050
   * - shift
     - typical
     - +2.567
     - +0.036
   * - shift
     - fast
     - +3.918
     - -0.005

The func setup misses are the cross-channel nets above; the fast-corner
hold misses are ``scan_in[4]`` to ``u_engine1.u_branch_metric.distance[1][48]``
(-0.013) and ``u_engine0.u_traceback.bits_a[0]`` to the reversal SRAM
(-0.005). The ECO repaired hold with the flow's two corners in one session;
sign-off times one corner at a time with minimum RC at the fast corner.

The run had not ended when the session's runs had to stop, about 2 hours 15
minutes in: the kit's DRC deck had finished four of its six extra rule sets
with no fault, and was still in the other two after 115 minutes each. ``drc`` and the verdicts printed after it (``slack``,
``routing``, ``levels``, ``goals``, ``faults``, ``record``) are therefore not
known, and ``runs/signoff.csv`` was not written.
