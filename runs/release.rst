Release 1.0: ``make signoff`` from a clean checkout
===================================================

Release 1.0 is built by one command from a fresh clone with an empty
``build/`` folder and a HOME of its own. The earlier figures came from
databases built stage by stage at several thread counts (``drt-12`` at
10 threads, ``eco-22`` at 8). The release run is to be the first in which
the flow, both sign-offs and the project's own checks run end to end at
the default ``NUM_CORES`` of 8. It has not yet done so.

``rel-1``: the rebuild at d779b17, stopped in the ECO
-----------------------------------------------------

Command: ``make signoff`` in a fresh clone at d779b17, started at 22:54.
Synthesis to detailed routing took 1 h 53 min, with the stage times below
(OpenROAD's and Yosys's own elapsed times):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - as before (same cell count)
   * - floorplan, macros, taps, grid
     - 3 min
     -
   * - global placement, repair, detailed placement
     - 17 min
     - 75,920 instances at global placement, 35 more than in the
       stage-by-stage build
   * - clock tree
     - 7 min
     - SRAM tap target 3.352 ns (register mean 3.852 ns)
   * - global route
     - 34 min
     - no overflow; setup WNS -0.397 ns, hold +0.003 ns (``grt-12``:
       -0.420 and -0.027)
   * - detailed route
     - 46 min at 8 threads
     - 0 markers, no antenna violation

The ECO stage read setup WNS -0.063 ns and hold WNS -0.231 ns on the routed
database (``drt-12``: -0.392 and -0.021), added its SRAM pin buffers and 38
hold buffers, and its detailed route ended after 30 passes with 34
markers, all on Metal4::

    [INFO DRT-0199]   Number of violations = 34.
    Viol/Layer      Metal4
    Metal Spacing        3
    Short               31

The markers lie on three rerouted nets, each shorted to the VDD or VSS
stripes of an SRAM. ``net41244`` and ``channel_split_96_net`` drive
``A_DIN`` pins of engine 0's survivor banks 0 and 1 from the channel's
mouth, and ran up to 80 um into bank 0 on Metal4; ``net36541`` (from
``place36548`` to ``wire42166``) ran across engine 1's first sample SRAM.
The antenna round that followed raised the count to 59, and the run was
stopped there, at 01:35.

The routing stage takes no net over an SRAM: on the routed database
(``5_2_route.odb``), no wire of any of its 80,658 nets runs on Metal2,
Metal3 or Metal4 more than 1 um inside an SRAM's outline. That was read by
an OpenROAD probe that walks each net's wire; with the outline widened by
20 um instead, it finds the channel wires along the edges, as it should.
The macros' Metal4 obstructions leave gaps between their supply stripes,
and the ECO, which reroutes about 4,800 touched nets, sent three of them
through those gaps. The two fixes below took that for the cause; the
section after them gives the real one.

``rel-2``: zero global-route capacity over the SRAMs (ca8c373)
--------------------------------------------------------------

The first fix gave each SRAM's interior, 10 um in from its edges, no
global-route capacity on Metal2 to Metal4 before the ECO's global route.
It changes only ``flow/scripts/eco.tcl``, which no stage before the ECO
reads, so the clone was brought to ca8c373 and ``make signoff`` run again
in it; the flow's make rules found every stage up to detailed routing
built and started at the ECO stage. The detailed route ended exactly as
in ``rel-1``, pass for pass, with the same 34 markers on the same three
nets, because the cause lay elsewhere (below). The run was stopped at
02:09.

``rel-3``: the SRAM interiors blocked while the ECO routes (6c877cd)
--------------------------------------------------------------------

The second fix put a routing obstruction on Metal2, Metal3 and Metal4 over
each SRAM, 1 um in from its edges, before the ECO's global route, and took
the 48 obstructions out again after its last detailed route. The SRAM
pins lie on Metal2 within 0.26 um of the edge, and the routing stage has
no wire inside that outline, so nothing that is kept was blocked. The
clone was brought to 6c877cd and ``make signoff`` started again at 02:10
from the ECO stage. The router still took the same three nets into the
same SRAMs, now across the obstructions as well, and ended its first
detailed route with 36 markers (28 shorts on Metal4 after 15 passes);
the antenna round raised them to 66 or more. The run was stopped at 03:17.

Cause: the ECO's legalization
-----------------------------

An OpenROAD session (run ``probe-21``) ran the ECO stage of ``rel-3`` on a
copy of ``rel-1``'s routed database up to the end of its incremental
global route, wrote the guides and the database, and stopped. Against the
routed database, 495 cells had moved, 166 by more than 10 um: 86
``sg13g2_tielo``, 35 ``sg13g2_tiehi``, 42 antenna diodes, a buffer and a
gate. The diodes of the two survivor-bank nets had left their channel::

    ANTENNA_36   (102.2, 430.9) -> (833.3,  90.7)   net41244
    ANTENNA_34   ( 79.7, 499.0) -> (631.7, 759.8)   net41244
    ANTENNA_26   (152.2, 430.9) -> (630.2, 767.3)   channel_split_96_net
    ANTENNA_22   (157.9, 427.1) -> (817.0, 155.0)   channel_split_96_net
    wire42166    (2682.7, 1213.4) -> (2110.1, 1205.8)  net36541

So each of those nets now had a pin past an SRAM, and the global route's
guides for ``net41244`` and ``channel_split_96_net`` had nothing over the
SRAMs; the detailed router went there by itself to reach the moved
diodes. Many diodes took the places of others (``ANTENNA_44`` moved onto
``ANTENNA_106``'s site, which moved onto ``ANTENNA_18``'s, which went 938
um away): the pin rows' gaps are blocked after the clock tree, so the
ECO's new buffers, legalized among them, pushed whole rows of channel
cells along, and the last cell of a row went wherever there was room.
``wire42166`` is a different case: a repair buffer of the routing stage in
engine 1's top channel with no pin on either SRAM, which the ECO's channel
rule takes out past the channel's mouth, 573 um west. Its net's guides
still led to the buffer's old place, down the 10 um strip between the
stack and the die's east edge, so the router left them to reach the new
one (``probe-22``).

Neither fix touched that cause, so both are taken out again.

``eco-23``: new cells placed first, on ``rel-1``'s routed database
------------------------------------------------------------------

Since this run the ECO first places its new and changed cells with every
other cell locked and the pin rows' gap blockages taken out, and only
then takes strays out of the channels and blocks the gaps again. It ran
as ``make steps STEPS=do-5_3_fillcell NUM_CORES=8`` on a copy of
``rel-1``'s routed database, from a work tree with that change and two
lines that write the guides and the database before the detailed route. The new cells moved at most 63.7 um, and of
the cells that the ECO did not change only 13 moved, three by more than
10 um: the two strays ``wire42166`` (573 um) and ``_143350_`` (42 um), and
``place39979`` (16 um). No antenna diode left its channel. The first
detailed route ended with 10 markers, all Metal4 shorts on ``net36541``,
the net of ``wire42166``::

    4387 405 227 6 5 5 5 5 5 5 5 20 20 6 6 6 6 6 15 15 10 10 10 10
    Viol/Layer      Metal4
    Short               10

The run was stopped in its antenna round.

``probe-22``: the global route keeps a wired net's old route
------------------------------------------------------------

The guides written after the ECO's incremental global route still took
``net36541`` to ``wire42166``'s old place, down the strip between engine
1's stack and the east edge, as the routing stage had. Two OpenROAD
sessions on ``rel-1``'s routed database moved ``wire42166`` to where the
ECO put it and ran a full ``global_route``. With the net's wires left in
place, its guides were the old ones, to the old pin. With the wires of its
two nets destroyed first, the net went round the stack's inner end and
over its top, as it must::

    Metal2 2109.6 1202.4 2116.8 1360.8
    Metal3 2109.6 1353.6 2404.8 1360.8
    Metal2 2397.6 1353.6 2404.8 1425.6

So the ECO now destroys the wires of the nets touched so far before its
full global route, not only before the detailed route.

``eco-24``: touched nets lose their wires before the global route (63fabed)
---------------------------------------------------------------------------

The ECO of 63fabed, run as ``eco-23`` was on a copy of ``rel-1``'s routed
database, now destroys the wires of the nets touched so far before its
full global route. Its first detailed route reached no marker after five
passes::

    6014 527 327 4 0

The antenna check that follows found 86 nets over the rule, against 17 in
``rel-1``: all 4,800 touched nets now follow fresh global routes rather
than their old ones. The diode repair then stopped the stage, since 25 of
its diodes found no site::

    [INFO ANT-0002] Found 86 net violations.
    [ERROR DPL-0036] Detailed placement failed.
    Error: fillcell.tcl, 16 DPL-0036

``eco-25``: only the far-moved cells' nets unwired first
--------------------------------------------------------

The early unwiring is narrowed to the nets of cells that legalization
moved farther than ``ECO_FAR_MOVE`` (20 um). In ``eco-23`` only the two
strays moved that far (573 and 42 um); no other cell moved more than 16.3 um.
It ran at a521b10 on the same copy. Its first detailed route reached no
marker after five passes, the antenna check found 11 nets over the rule,
and one round of 21 diodes and rerouting cleared them with no marker::

    4442 392 224 1 0
    Found 11 antenna violations.  Inserted 21 diodes.
    476 12 4 0

The round's report (``5_eco.rpt``)::

    routed, before the ECO       setup WNS   -0.063 ns  TNS     -0.063 ns  hold WNS   -0.231 ns
    round 1: 202 cells added, 317 changed, 0 removed, 4445 nets rerouted
    round 1: 1 antenna repair rounds, 0 nets left over the antenna rule
    after round 1                setup WNS   -0.176 ns  TNS     -1.350 ns  hold WNS    0.034 ns

So the ECO now routes clean on the rebuild, but its own extracted view
reads setup -0.176 ns after the round, against -0.089 ns in ``eco-22``
(where sign-off then read +0.008 ns). An OpenROAD session on the round's
database, with the flow's SDC and the round's slow-corner extraction
(run ``probe-23``), lists the misses of ``clk``::

    u_engine0.u_reversal.word[25]$_DFF_P_/SCE        9.06    9.23   -0.18 (VIOLATED)
    ... six more scan-enable pins of u_engine0.u_reversal.word[20:26]
    u_engine1.u_traceback.rfifo_entry[14]$_DFF_P_/D  9.17    9.30   -0.13 (VIOLATED)
    u_engine0.u_traceback.trace_state[0]$_DFFE_PP_/D 9.80    9.74    0.06 (MET)

The scan-enable pins are timed only in the flow's SDC, which leaves
``scan_en`` free; sign-off holds it by case analysis in ``func``, as for
``eco-22``. The read-FIFO entry of engine 1's traceback is a real data
path, 0.13 ns short in this view. The rest of the stage (fill, the final
report) and the sign-offs were not run on this database.


The placed cells of ``eco-25``'s round database (``5_eco_1.odb``), drawn
by ``make picture PICTURE_DB=... PICTURE_PNG=doc/images/layout_eco25.png``
(a generated file):

.. image:: ../doc/images/layout_eco25.png

``so-eco25``: sign-off's timing checks on ``eco-25``
----------------------------------------------------

The rest of ``eco-25``'s stage (fill, the final report, the GDS) was then
run on the same copy, and ``signoff run signoff/mtd_top.toml --only
timing`` on its final database. Sign-off found the same data path and two
electrical misses, all three in ``func`` and ``shift`` at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.13042 ns (at least 0), u_engine1.u_traceback.read_tag2[0]$_DFF_P_/Q
         to u_engine1.u_traceback.rfifo_entry[14]$_DFF_P_/D; 1 of 16347 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_engine0.u_traceback.g_bank[2].u_bank.u_macro/A_DIN[20]
         0.6097 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine0.u_reversal.word[1]$_DFF_P_/Q
         303.2 fF (at most 300)

The setup figure equals the ECO's own view of the round (-0.130 ns), so
the two agree on this database. Hold and the other timing checks
(``corners``, ``parasitics``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``) pass. Each miss has its own cause:

- The read-FIFO path read +0.263 ns on the routed database and -0.130 ns
  after the ECO (OpenROAD sessions with ``func.sdc``, its derates and each
  database's slow-corner extraction, run ``probe-25``), though the ECO neither moved its cells nor rerouted its
  nets. The net ``_059305_``, 512 um from ``_143286_`` (``sg13g2_o21ai_1``)
  to ``place36688``, kept its wire, but two rerouted neighbours now run
  beside it, and its extracted capacitance rose from 0.098 to 0.124 pF
  (nominal). The first round repairs only what misses before its
  reroute, so nothing looked at this path again.
- ``A_DIN[20]`` of engine 0's survivor bank 2 was under the ECO's 0.50 ns
  pin-slew threshold before the round and 0.61 ns after it. The pin
  buffers are placed in round 1 only.
- ``u_engine0.u_reversal.word[1]`` stands in the channel under bank 2 and
  drives a buffer 830 um away, east of the stack. Its net leaves the
  channel to the west and runs round the reversal SRAM in the corridors
  along the west and south edges, about 1,170 um: 0.266 pF at nominal
  before and after the ECO, 0.303 pF with sign-off's 1.12 at the slow
  corner, against 0.3 pF for ``sg13g2_sdfrbpq_1``. The net runs outside
  the core, so the ECO holds it as routed (dont_touch), and design repair
  leaves a dont_touch net and its driver alone.

So the ECO now runs a second round on the first round's extracted
parasitics (``ECO_ROUNDS`` = 2) and reads the SRAM pins' slews in every
round (42f9715). A held corridor net whose driver misses its capacitance
limit gets the next size of that cell (0fdcc27), and the net keeps its
global route through the corridor and loses its wires only after the
global route, so that the detailed router follows its old guides
(42f9715). On ``eco-25``'s final database, with sign-off's slow-corner
parasitics, that step sizes ``word[1]`` to ``sg13g2_sdfrbpq_2`` (0.6 pF)
and leaves no capacitance miss.

The same commit makes the test for an unchanged cell (in
``eco_place_new`` and ``eco_legalize``) and a cell's old and new nets (in
``eco_touched`` and ``eco_far_moved_nets``) procs of their own. An
OpenROAD session (``probe-24``) loaded ``rel-1``'s routed database, moved
five cells (three by 30 um), resized one, swapped two pins, added a buffer
and moved one inverter's input onto its net, and then ran the four procs
of the old and the new ``eco.tcl`` with the placer stubbed. The touched
nets (19), far-moved nets (8), changed cells (6) and the cells locked at
each legalization (79,953 and 75,135) were the same. With the new proc
spoiled to drop the nets that a cell left, the touched nets fell to 18 and
the comparison failed.

``eco-26`` and ``eco-27``: stopped in their first round
-------------------------------------------------------

Both ran the ECO stage on copies of ``rel-1``'s routed database at 6
threads and were stopped in their first round once the next change was
ready: ``eco-26`` at 765bd81 with ``ECO_ROUNDS=2`` on the command line,
``eco-27`` at 42f9715. The first round of ``eco-27`` routed exactly as
``eco-25``'s, pass for pass (4,442, 392, 224, 1 and 0 markers), because
design repair had not sized ``word[1]``: it leaves a dont_touch net and
its driver alone. So 0fdcc27 sizes such a driver itself.

``eco-28``: two rounds (0fdcc27)
--------------------------------

The ECO of 0fdcc27 on a copy of ``rel-1``'s routed database at 6 threads,
then the rest of the stage, the GDS and sign-off's timing checks
(``so-eco28``). The stage took 89 minutes. Its report (``5_eco.rpt``,
per-pin lines left out)::

    routed, before the ECO       setup WNS   -0.063 ns  TNS     -0.063 ns  hold WNS   -0.231 ns
    corridor: place40029/X over its capacitance limit, place40029 now sg13g2_buf_2
    corridor: u_engine0.u_reversal.word[1]$_DFF_P_/Q over its capacitance limit, u_engine0.u_reversal.word\[1\]$_DFF_P_ now sg13g2_sdfrbpq_2
    round 1: 202 cells added, 319 changed, 0 removed, 4450 nets rerouted
    round 1: 2 held nets rerouted on their old guides
    round 1: 1 antenna repair rounds, 0 nets left over the antenna rule
    after round 1                setup WNS   -0.202 ns  TNS     -1.530 ns  hold WNS    0.034 ns
    SRAM pin slew: 15 pins over 0.50 ns, 5 buffers beside them
    round 2: 22 cells added, 31 changed, 0 removed, 1256 nets rerouted
    round 2: 2 antenna repair rounds, 0 nets left over the antenna rule
    after round 2                setup WNS   -0.189 ns  TNS     -1.311 ns  hold WNS    0.034 ns

The two held nets routed on their old guides with the rest of round 1,
which reached no marker after five passes (4,439, 390, 227, 1, 0). In
round 2 design repair found 2 slew, 1 fanout and 20 capacitance misses on
the first round's extraction and inserted 7 buffers. One of them,
``wire43205`` (``sg13g2_buf_8``), splits the read-FIFO path's 512 um net
``_059305_`` 150 um from its driver. Setup repair
then found no miss, and hold repair added 8 buffers. The round's detailed
route reached no marker after four passes (1,409, 152, 89, 0), and two
rounds of diodes (8, then 7) cleared its 5 antenna nets.

The ECO's view still reads -0.189 ns, on the scan-enable pins of the
reversal's word register, which only the flow's SDC times at the core
clock. Sign-off's timing checks on the final database::

    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        42 of 42 items passed, 221 s
    figures: period_ns=6.944 setup_slack_ns=0.06344 hold_slack_ns=0.033824 timed_endpoints=34376

.. list-table::
   :header-rows: 1

   * - Sign-off, slow corner
     - ``eco-25`` (one round)
     - ``eco-28`` (two rounds)
   * - setup WNS
     - -0.130 ns
     - +0.063 ns
   * - hold WNS (fast)
     - +0.034 ns
     - +0.034 ns
   * - slew misses
     - 1 (``A_DIN[20]``, 0.610 ns)
     - 0
   * - capacitance misses
     - 1 (``word[1]``, 303 fF)
     - 0

The other sign-off checks were not run on this database, since the
release run builds the same one.

``rel-4``: the release run (c6c1a8c)
------------------------------------

A fresh clone of 765bd81 with an empty ``build/`` folder and a HOME of its
own built the stages through detailed routing at 8 threads, with OpenROAD's
and Yosys's own times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 2 min
   * - floorplan, macros, taps, grid
     - 3 min
   * - global placement, repair, detailed placement
     - 16 min
   * - clock tree
     - 7 min
   * - global route
     - 34 min
   * - detailed route
     - 41 min

That took 1 h 48 min in all. The global route's guides and the routed
database (``5_2_route.odb``, SHA-1 b31b97da) are byte for byte those of
``rel-1``, so the flow repeats exactly at 8 threads. The clone was then
brought to c6c1a8c and ``make signoff`` run in it. From 765bd81 that
commit changes ``flow/scripts/eco.tcl``, which only the ECO stage reads,
the default of ``ECO_ROUNDS`` in ``flow/config.mk``, read by that stage
alone, and records. The flow's make rules found every stage up to detailed
routing built and started at the ECO stage, as in ``rel-2``. From there:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ECO stage, two rounds
     - 73 min at 8 threads
     - the same report, and the same database (SHA-1 f78f1796), as
       ``eco-28`` at 6 threads
   * - fill, final report, GDS
     - 10 min
     -
   * - base sign-off, ``--record``, 7 jobs
     - 49 min
     - SIGNOFF PASS, 28 checks passing
   * - base's own checks
     - 10 min
     - scan shift, reset, floorplan and TopMetal2 pass; the clock
       report fails
   * - late change, with its GDS and comparison
     - 45 min at 4 threads
     - 65 cells added and 47 resized of 80,033 (0.140%), clock cells
       and flops identical
   * - late sign-off, ``--record``, 7 jobs
     - 51 min
     - SIGNOFF FAIL, 28 checks passing, ``antenna`` failing on one net
   * - late revision's own checks
     - 12 min
     - scan shift, reset, floorplan, TopMetal2 and the comparison pass; the clock report fails

The whole ``make signoff`` took 3 h 12 min from the ECO stage, so a clean
checkout takes about 5 h at 8 threads.

The base's verdict::

    SIGNOFF PASS mtd_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` found no copy of the locked limits beside the clone, which lives
outside the work area, so it compared nothing. The same command with ``--only lock``
in this checkout, whose ``signoff/`` folder equals the release commit's,
passes for both revisions (run ``lock-rel4``, at 4dfaf73). ``record`` wrote
the run's figures to ``runs/signoff.csv``, which is committed from the
clone.

The project's clock report fails at two corners of the base::

    corner slow mode func
    clk      registers   7368  min  2.990  mean  3.398  max  3.740  skew  0.750 ns
    clk      SRAMs         16  min  2.483  mean  2.767  max  2.974  lead on the register mean  0.424 to  0.916 ns
    clk      stream        39  min  3.268  mean  3.357  max  3.387  latest against the register mean -0.011 ns
    FAIL clk SRAM clocks lead the register mean by 0.424 to 0.916 ns, outside 0.3 to 0.8
    corner fast mode func
    clk      stream        39  min  1.434  mean  1.476  max  1.491  latest against the register mean +0.005 ns
    FAIL clk decided-bit stream flops are clocked up to 0.005 ns after the register mean

The earliest SRAM clock is again engine 0's survivor bank 2 (2.483 ns at
slow, read by an OpenROAD session that walks each SRAM's clock path with
sign-off's slow extraction, run ``probe-26``), whose clock buffer ``sram_clock_buffer_8`` stands in its channel
and is fed through ``delaybuf_115_clk`` about 610 um away; engine 1's first
sample SRAM follows at 2.492 ns. On ``eco-22`` the lead was 0.514 to
0.800 ns, and at fast the stream flops were 0.001 ns before the mean. The
clock tree's scripts and the ECO's stream tap are those of ``eco-22``
(68a9662); the rebuild's tree differs because its placement does. The row
``clock-report`` in ``signoff/pending`` holds the figures.

The late revision's verdict::

    SIGNOFF FAIL mtd_top-late (not signed off): 28 passed; failed: antenna; not applicable: lock, rebuilt, levels, faults, record
    fail nets: 1 nets break an antenna rule: net35526 on Metal4 at u_engine1.u_reversal.start_a1[1]$_DFF_P_/D
         (ratio 738.69, at most 200.00)

``net35526`` runs 1,120 um from ``place35533`` in the north down to the
reversal's flop, with no diode. The late change did not touch it: its
cells and pins are those of the base, where the net passes. But its wire
differs. In the base it runs on Metal2 to Metal4, and in the late revision
it also climbs to Metal5, so the change's detailed route rerouted it
while clearing markers near it. The change then
checked the antenna rule on its own rerouted nets alone, so this net kept
its violation. Since 8a23670 the change checks every net after each route
and gives each gate of a failing net a diode.

``late-15`` ran ``make late-change`` at 8a23670 on the release base in a
clone of its own, at 4 threads. After its first detailed route the whole
design had 7 nets over the rule: ``net35526`` and 6 of the change's own
new nets, which the old check would also have caught. After one round of
diodes and rerouting only ``net43302``, one of the change's nets, was left
(a cumulative ratio of 522). A second round cleared it, and the whole
design's check reads no net over the rule::

    routing: 2 antenna rounds, 8 diodes, 0 nets over the antenna rule
    [INFO ANT-0002] Found 0 net violations.

Sign-off's ``antenna`` check on that database then passed (``signoff run
signoff/mtd_top-late.toml --only antenna,routing``)::

    PASS  antenna      1 of 1 items passed, 137 s

Its ``routing`` check was still running when this record was written, and
the whole late sign-off has not been run on a late revision made with the
fix.

The late revision's clock report fails at every corner: at slow in
``func`` the SRAM lead reads 0.424 to 0.919 ns, and the stream flops are
clocked up to 0.002 ns (slow), 0.001 ns (typical) and 0.010 ns (fast)
after the register mean. The change keeps every clock cell and flop in
place, yet the stream flops' mean arrival moved from 3.357 to 3.370 ns at
slow; the cause was not read.

The hand-off views were built from the release databases in the same
clone (``make views views-compare test-views-compare``, run
``views-rel4``, 5.5 minutes, and ``make views-late views-compare-late``,
run ``views-late-rel4``, 3.1 minutes). Every slow Liberty arc agrees with
flat timing within 0.4 ps on the base and 2.9 ps on the late revision, and
the comparison fails on its spoiled view as it must.

The placed cells of ``late-15``'s final database, the newest routed run,
drawn by ``make picture PICTURE_DB=... PICTURE_PNG=doc/images/layout_late15.png``
(a generated file); it differs from the release's late revision only by
the antenna diodes:

.. image:: ../doc/images/layout_late15.png

``rel-5``: ``make signoff`` end to end at one commit (04d7446)
--------------------------------------------------------------

A fresh clone of 04d7446 under the work area, with an empty ``build/``
folder (a link to a folder of its own under ``/var/cache``), ran ``make
signoff`` at the default 8 threads from synthesis on, beside the runs of
``eco-29`` and ``late-16`` and a CI run, so its times run longer than
``rel-4``'s. From ``rel-4``'s commit, 04d7446 adds the late change's
whole-design antenna check (8a23670), the late goal's divisor of 80,033
and records. The stages, with OpenROAD's and Yosys's own times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     -
   * - floorplan, macros, taps, grid
     - 2 min
     -
   * - global placement, repair, detailed placement
     - 13 min
     -
   * - clock tree
     - 6 min
     -
   * - global route
     - 27 min
     -
   * - detailed route
     - 40 min
     - ``5_2_route.odb`` byte for byte ``rel-4``'s (SHA-1 b31b97da)
   * - ECO stage, two rounds
     - 70 min
     - ``5_3_fillcell.odb`` byte for byte ``rel-4``'s (SHA-1 f78f1796)
   * - fill, final report, GDS
     - 10 min
     - ``6_final.odb`` byte for byte ``rel-4``'s (SHA-1 bd20fa4d)
   * - base sign-off, ``--record``, 7 jobs
     - 62 min
     - SIGNOFF PASS, 29 checks passing

The GDS was written 2 h 56 min after the start. The base's verdict::

    SIGNOFF PASS mtd_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lock`` passed in the clone, which lies in the work area, and every
figure that ``record`` wrote equals ``rel-4``'s (setup +0.063 ns, hold
+0.034 ns, cell area 1.189 mm2), so ``runs/signoff.csv`` keeps its values
for the base.

Beside the base's sign-off, ``make signoff`` ran the late change (4
threads). Its whole-design antenna check found 7 nets over the rule after
the first route, 1 after the first round of diodes and none after the
second (8 diodes), as in ``late-15``, which ran the same change on the same
base, and its final database gives the same picture. The comparison::

    clock cells: 2284 in the base, 2284 in the change, 0 differ in master, place or orientation
    standard cells: 80033 in the base, 65 added, 47 resized, 0 moved, 0 removed, 0.140% changed (limit 3.0%)

The late sign-off (``so-late-rel5``, 7 jobs, 61 minutes)::

    SIGNOFF PASS mtd_top-late: 30 passed; not applicable: rebuilt, levels, faults, record
    antenna nets: 0 nets break an antenna rule
    goals changed_cells_pct: 0.15119 (at most 3)
    setup/func/slow_1p08V_125C: 0.06344 ns, u_engine0.u_traceback.trace_bank[1]$_DFFE_PN0P_/Q to ...trace_state[0]$_DFFE_PP_/D
    setup/func/typ_1p20V_25C: 1.3733 ns, m_axis_tready to u_output.m_axis_tdata[31]$_DFFE_PP_/D
    output_setup/func/slow_1p08V_125C: 1.3158 ns, u_output.m_axis_tvalid$_DFFE_PN0P_/Q to m_axis_tvalid

So both revisions of 04d7446 pass the sign-off command from one ``make
signoff`` of a fresh clone. The late figures that ``record`` wrote differ
from ``rel-4``'s only where the diodes count (cell area 1.19149 against
1.19148 mm2, ``changed_cells_pct`` 0.151188 against 0.15122), and
``runs/signoff.csv`` is committed from the clone.

The late revision's own checks pass but for the clock report: scan shift
through all 8 chains, the four-state reset, the floorplan check (4,936
cells in the channels), the TopMetal2 check and the comparison. The clock
report fails on both revisions as on ``rel-4``: on the base at slow in
``func`` (SRAM lead 0.424 to 0.916 ns) and at fast (stream flops 0.005 ns
after the mean), on the late revision at every corner (SRAM lead 0.424 to
0.918 ns at slow; stream flops 0.002, 0.001 and 0.010 ns after the mean at
slow, typical and fast). So ``make signoff`` exits with an error, as it
must while an own check fails. It took 5 h 28 min in all, beside the other
runs; the hand-off views of the late revision were then rebuilt
(``views-late-rel5``, every slow arc within 2.9 ps of flat timing). The
fix of the clock report is recorded in :doc:`clock-lead`.

``rel-6``: ``make signoff`` end to end at 75fc142
-------------------------------------------------

A fresh clone of 75fc142 under the work area, with an empty ``build/``
folder of its own, ran ``make signoff`` at the default 8 threads from
synthesis on, beside a CI run during global routing and the release bars
of both revisions after the GDS. From ``rel-5``'s commit, 75fc142 adds the
ECO's SRAM clock-lead step and the stream lead of 0.08 ns (74c0aff), the
SRAM list shared by the tree stage and the ECO (01a4164) and records. The
stages, with OpenROAD's and Yosys's own times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     -
   * - floorplan, macros, taps, grid
     - 2.5 min
     -
   * - global placement, repair, detailed placement
     - 14 min
     - ``3_place.odb`` byte for byte ``rel-5``'s
   * - clock tree
     - 8 min
     - ``4_cts.odb`` byte for byte ``rel-5``'s, so the SRAM list's move
       changed nothing
   * - global route
     - 32 min, beside CI
     -
   * - detailed route
     - 39 min
     - ``5_2_route.odb`` byte for byte ``rel-4``'s (SHA-1 b31b97da)
   * - ECO stage, two rounds
     - 83 min
     - ``5_3_fillcell.odb`` byte for byte ``eco-29``'s (SHA-1 8dbac1ca),
       which ran at 6 threads
   * - fill, final report, GDS
     - 10 min
     - ``6_final.odb`` byte for byte ``eco-29``'s (SHA-1 96764a33)
   * - base sign-off, ``--record``, 7 jobs
     - 62 min
     - SIGNOFF PASS, 29 checks passing

The GDS was written 3 h 17 min after the start. The ECO's log matches
``eco-29``'s line for line but for paths and times. The base's verdict and
main figures::

    SIGNOFF PASS mtd_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C: 0.067319 ns (at least 0), u_engine0.u_traceback.trace_bank[1]$_DFFE_PN0P_/Q to u_engine0.u_traceback.trace_state[0]$_DFFE_PP_/D
    hold/func/fast_1p32V_m40C: 0.033499 ns (at least 0), u_engine0.u_branch_metric.tm[355]$_DFF_P_/Q to u_engine0.u_branch_metric.distance[0][5]$_SDFF_PN0_/SCD
    slew/func/typ_1p20V_25C: 115.99 ps (at most 150), u_engine1.u_traceback.bank_capture[102]$_DFF_P_/CLK; 0 of 7411 pins over
    capacitance/func/slow_1p08V_125C: 0 pins over; worst u_engine1.u_reversal.word[6]$_DFF_P_/Q 299.2 fF (at most 300)
    drop/VDD: 0.14233 % (at most 2.5), 1.71 mV at ANTENNA_52 (2191.92, 430.92)

Every figure equals ``so-eco29``'s. The project's own checks all pass on
the base: scan shift through all 8 chains, the four-state reset, the
floorplan check, the TopMetal2 check, and the clock report at every corner
of both modes (``shift`` reads the same arrivals as ``func``)::

    corner slow mode func
    clk      registers   7368  min  2.980  mean  3.398  max  3.751  skew  0.772 ns
    clk      SRAMs         16  min  2.744  mean  2.867  max  2.997  lead on the register mean  0.401 to  0.655 ns
    clk      stream        39  min  3.228  mean  3.265  max  3.278  latest against the register mean -0.121 ns
    corner typ mode func
    clk      SRAMs         16  min  1.758  mean  1.827  max  1.905  lead on the register mean  0.258 to  0.404 ns
    clk      stream        39  min  2.053  mean  2.077  max  2.086  latest against the register mean -0.077 ns
    corner fast mode func
    clk      SRAMs         16  min  1.187  mean  1.249  max  1.298  lead on the register mean  0.188 to  0.299 ns
    clk      stream        39  min  1.418  mean  1.435  max  1.442  latest against the register mean -0.044 ns

So the base database that ``make signoff`` builds from a clean checkout
passes the sign-off command and every own check. ``make signoff`` ended
with no error after 6 h 0 min, beside a CI run, the release bars, the
hand-off views and the pictures.

Beside the base's sign-off, ``make signoff`` ran the late change (4
threads, 95 minutes). Its whole-design antenna check found 11 nets over
the rule after the first route, 2 after the first round of diodes, 1 after
the second and none after the third, the last that the change allows (15
diodes), as in ``late-16`` on the same base. The nets of the first check
are long nets, about 800 um, from repair buffers at mid-height (such as
``rebuffer43328``, a ``sg13g2_buf_16``) up to the decided-bit stream's
muxes near the north edge (``_214333_/A1``), at a ratio of about 270
against 200; the router reroutes them where the change's new wires cross
them, and each round's diodes clear the nets named while the router takes
up another of the same kind. The comparison::

    clock cells: 2290 in the base, 2290 in the change, 0 differ in master, place or orientation
    registers: 7411 in the base, 7411 in the change, 0 differ in master, place or orientation
    standard cells: 80070 in the base, 71 added, 46 resized, 0 moved, 0 removed, 0.146% changed (limit 3.0%)

The late sign-off (``so-late-rel6``, 7 jobs, 52 minutes)::

    SIGNOFF PASS mtd_top-late: 30 passed; not applicable: rebuilt, levels, faults, record
    goals changed_cells_pct: 0.15494 (at most 3)
    setup/func/slow_1p08V_125C: 0.067319 ns (at least 0), u_engine0.u_traceback.trace_bank[1]$_DFFE_PN0P_/Q to u_engine0.u_traceback.trace_state[0]$_DFFE_PP_/D
    setup/func/typ_1p20V_25C: 1.3279 ns (at least 0), m_axis_tready to u_output.m_axis_tid[0]$_DFFE_PP_/D
    output_setup/func/slow_1p08V_125C: 1.4986 ns (at least 0), u_output.m_axis_tvalid$_DFFE_PN0P_/Q to m_axis_tvalid

The late revision's own checks all pass: scan shift, the four-state reset,
the floorplan check, the TopMetal2 check, the comparison, and the clock
report at every corner of both modes (SRAM lead 0.400 to 0.657 ns at slow;
stream flops 0.109, 0.071 and 0.041 ns before the mean at slow, typical and
fast). ``runs/signoff.csv`` is committed from the clone (7cc5011).

The hand-off views were rebuilt from both final databases (``views-rel6``
and ``views-late-rel6``): every slow Liberty arc agrees with flat timing
within 0.4 ps on the base and 2.2 ps on the late revision.

Release bars
~~~~~~~~~~~~

``signoff run ... --release`` ran in a second clone under the work area,
whose ``build/`` is ``rel-6``'s, so it judged ``rel-6``'s databases with the
checkout's newer bench (a4996e2) and records. The flow's inputs are those
of 75fc142.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Revision, jobs, time
     - Verdict
   * - ``release-rel6``
     - 13e3901
     - base, 4 jobs, 53 min
     - SIGNOFF PASS, 30 checks
   * - ``release-late-rel6``
     - 13e3901
     - late, 4 jobs, 45 min
     - SIGNOFF FAIL in ``record`` alone: ``changed_cells_pct`` read 0.15494
       against the 0.15119 that ``runs/signoff.csv`` then held from
       ``rel-5`` (tolerance 0.00302), since the record of ``rel-6`` was not
       yet committed
   * - ``release-late2-rel6``
     - 7cc5011
     - late, 8 jobs, 39 min
     - SIGNOFF PASS, 31 checks, ``record`` among them

Both bars note that the kit's extra DRC rule sets were not run, since the
design has over 10,000 cells, and the base's notes that the own bench
alone reaches 29 of 30 mutants and 18 of 20 in control (bars 26 and 14).
