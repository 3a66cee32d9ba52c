Rebuild of the base: SRAM clock buffers and closed channels
===========================================================

The base was rebuilt from the power grid on (stage 2_4) with the flow of
this page, reusing the synthesis and floorplan of ``drt-10`` (RTL 4303e82),
since the channel cells, the close step and the net names had changed after
that run. Each failure below stopped a run and led to the fix named.

``cts-11``: the close step's first flow run
-------------------------------------------

The tree stage stopped at its end, in the channel close step::

    Error: cts.tcl, 90 Invalid method. Must be one of: ... getDX ...

A cell's width was read with ``dx``, a method of ``Rect`` that ``dbBox`` does
not have. The step had been tried only on ``grt-10``'s database, where the
three strays it found took the other branch. Fixed in 773713f, and the stage
was run again.

With the tree built, an SRAM clock pin had 258 ps of clock slew at the
typical corner (placement parasitics), on
``u_engine0.u_traceback.g_bank[2]``: the SRAM clock tap had moved it up its
chain to a buffer 960 um away, which also drove two clock gates. In
``drt-10`` one SRAM pin had 165 ps from two SRAMs 160 um apart on one net.
The tap now gives each SRAM a clock buffer of its own in the pin rows under
its clock pin, moved there if the SRAM was its driver's only load and a
copy of the driver otherwise, and walks that buffer's input up the chain
until the SRAM is back at its target (40f9c3c). Tried on ``cts-11``'s
database, the SRAM clock slew fell to 21 to 53 ps at typical, with the
SRAM arrivals within 0.13 ns of the target.

``grt-11``: legalization after repair at global route
-----------------------------------------------------

Global routing of ``cts-11`` stopped after its design repair::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  u_engine1.u_reversal.word\[2\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Repair had resized three reversal capture flops (``sg13g2_sdfrbpq_1`` to
``_2``, one site wider), and the close step had blocked the pin rows up to
one site from each cell. After the tree the step now leaves two sites on
each side (018235d). A gap of four sites holds a small cell, though, and
legalization then pushed a tie and an inverter into such gaps on the next
database, so the close step now loops: strays out, gaps blocked, legalize,
until no stray is left. The ECO runs the same loop after each of its
legalizations (dbf5539). Two more faults showed on the way. Blockage edges
at a channel's ends were off the site grid, and the legalizer counts a
partly covered site as free, so a gate kept returning half a site into the
channel. And the floorplan check placed a cell by its outline in the net
test but by its centre in its list of channel cells, so a gate straddling a
mouth failed the one and passed the other. Blockages are now snapped to the
site grid, and the check uses the centre in both.

Before the tree the margin stays at one site, since global placement's
cells are legalized round the channels there: at two sites the floorplan
check of CI's placed database found logic in the channels (run
``ci-018235d``, failed).

``cts-12``: the tree with one clock buffer for each SRAM
--------------------------------------------------------

The first try stopped in the clock split, on a clock net left with a driver
and no sink by the tap (``can't use empty string as operand of "-"``). The
tap now removes every clock buffer left without a load, and the split skips
a net without sinks. The second try built the tree::

    SRAM clock tap: register mean 3.926 ns, SRAM target 3.426 ns
    SRAM clock tap: 0 buffers moved and 16 added under the SRAM clock pins
    SRAM clock tap: 8 SRAM clock buffers moved up their chains
    Clock split: 21 nets split, 30 buffers added, 79 leaf buffers moved to
    their sinks (reach 300 um)

No register or SRAM clock pin is over 120 ps at typical with placement
parasitics. The floorplan check failed on two cells (a tie and an inverter
in the pin rows), the case that led to the loop above; on the same database
after the loop the check passes.

``place-11``
------------

Placement from the power grid on, at commit dacb2d0, ended at setup
-0.270 ns (TNS -0.733 ns) with placement parasitics, against -0.058 ns in
``place-10``; global placement took 7 minutes at 8 threads. Both tree runs
below start from its database.

``grt-12`` and ``drt-12``
-------------------------

Global routing of ``cts-12`` had no overflow (Metal2 45%, Metal3 47% of
their tracks) and ended its repair at setup -0.420 ns (TNS -14.9 ns) and
hold -0.027 ns, against -0.415 ns in ``grt-10``; the stage took 38 minutes,
24 of them in setup repair. The floorplan check found four cells of logic
at channel mouths, left by the stage's own legalization with the wider
margin; the ECO's close loop takes them out.

Detailed routing took 47 minutes at 10 threads, with two antenna rounds
(13 nets, then 2, then none), and ended with no violation. Extracted as
sign-off does, the routed database read setup -0.392 ns (TNS -2.93 ns)
and hold -0.021 ns before the ECO.

``eco-12``
----------

The first try stopped in its first legalization::

    channel cells: 17 strays taken out of the channels
    channel cells: 7 strays taken out of the channels
    channel cells: 5 strays taken out of the channels
    channel cells: 2 strays taken out of the channels
    Error: fillcell.tcl, 16 channel cells: strays still found after 4 passes

The strays were traceback gates at the survivor channels' mouths, pushed
back into the free sites beside the channel cells each time the moved ones
were legalized. Cells straddling a mouth held such gaps open, and strays
went only 10 um past it. Both were changed, and the loop now ends with a
warning, leaving any stray to the floorplan check; on ``grt-12``'s database
it ends in four passes (4, 5, 1 and no strays). Its setup repair had
stopped at -0.226 ns with placement parasitics, on a branch-metric path,
after one resize: the ECO sizes and swaps pins but does not buffer.

The second try got through its close loop (17, 10, 2 and no strays) and
hold repair (15 buffers), but its detailed route ran all 30 passes and
ended with 23 shorts on Metal4 over engine 1's SRAMs, between three nets
that it had rerouted (a shared survivor write net and two reversal data
inputs, driven from the channel mouths) and the macros' ``VDD`` and
``VSS`` pins::

    violation type: Short
        srcs: net:net41530 net:VSS
        bbox = (2181.9800, 11.3400) - (2182.1800, 40.0450) on Layer Metal4

The routing stages had put no Metal4 wire over an SRAM (none in
``drt-12``'s DEF), but the ECO's global route guided these nets across the
macros. Its antenna check then found 23 nets, and the run was stopped
before its antenna rounds, each of which would have run the same 30
passes. The ECO now runs one round, since its setup repair only sizes and
swaps and had stalled after one resize.

A third try took away the global router's Metal4 capacity over the SRAMs
(``set_global_routing_region_adjustment`` at 1.0). The detailed route gave
the same violation count pass for pass (5,595, 755, 570 and so on), so the
setting changed nothing, and it was taken out again. The cause is rather
the number of nets rerouted: the ECO's legalization moved every cell that
it could, so 5,678 nets whose drivers had shifted by a few sites lost their
wires, these three among them. The ECO now locks every cell that the round
has not changed while it legalizes, as the sign-off command's closing notes
advise, so that only new, resized and stray cells move.

The fourth try locked every cell outside the channels (channel cells stay
free, since locked they left 13 resized flops and wire buffers without a
site, and cells straddling a mouth too, since locked they stayed under the
gaps' blockages). It still rerouted 5,282 nets, these three among them,
because repair had resized their drivers, and its detailed route stopped
at 23 violations again after 12 passes (5,122, 611, 57, 28, 23). The run was
stopped there, and the ECO stage is off by default (``ECO_ROUNDS = 0``),
so the base is finished from ``drt-12``'s routed database as it is. Its
setup and hold misses before the ECO (-0.392 ns, -0.021 ns) therefore stand,
with the design-rule misses that the ECO's repair would have buffered.

``signoff-5``: the whole sign-off of the rebuilt base
-----------------------------------------------------

Command: ``signoff run signoff/mtd_top.toml --record -j 10`` at commit
0ea6a49, on the final database that ``make signoff`` builds now
(``drt-12`` finished without the ECO). It took 44 minutes. The verdict was
SIGNOFF FAIL on two checks::

    FAIL  antenna      1 of 2 items passed, 525 s
            fail pending/*: nothing fails under the pending row mtd_top:antenna: remove the row
    FAIL  drc          3 of 4 items passed, 2644 s
            fail rule/NW.b: 170 of '5.1.NW.b : Min. NWell space or notch (same net). ...
            is 0.62 um' at (2622.72, 1217.16) in mtd_top, ...

The antenna check found no violating net and so failed on the stale
pending row of ``signoff-4``, which has been removed. The DRC markers sit
in the channels' pin rows: the gap blockages between channel cells, which
keep later stages from placing logic there, also kept fill out, so two
cells one site apart had their NWells 0.48 um apart. The fill stage now
removes the gap blockages first (the ECO script, sourced ahead of fill,
ends with the pin bands' opening step). On ``drt-12``'s routed database,
filled without the step, 205 gaps between cells are narrower than 0.62 um,
and with it none.

``drc-fill``: the fill and GDS of ``drt-12`` were redone with the gaps
opened, in a copy of the build, and ``signoff run --only drc`` was run on
it at commit bc0f861 (30 minutes). Every rule passed; the check failed only
on the pending row written for ``signoff-5``, under which nothing failed any
more, and the row was removed::

    FAIL  drc          3 of 4 items passed, 1788 s
            fail pending/*: nothing fails under the pending row mtd_top:drc: remove the row

The open checks, with their rows in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-4`` (``eco-3``)
     - ``signoff-5`` (``drt-12``, no ECO)
   * - ``slack``, setup at slow
     - -0.760 ns, 81 endpoints, TNS -29.45 ns
     - -0.099 ns, 3 endpoints, TNS -0.181 ns
   * - ``slack``, hold
     - met, +0.026 ns
     - -0.021 ns at fast, -0.007 ns at slow, at one sample SRAM's
       ``A_DIN[3]``
   * - ``electrical`` at slow
     - 39 slew and 3 capacitance misses
     - 21 slew misses (0.960 ns against 0.595 at an SRAM address pin), 1
       capacitance miss (354 fF against 300 at an ACS metric register), 4
       fanout misses (two channel buffers drive 32 loads)
   * - ``clocks``, clock slew at typical
     - 309 ps at 22 capture flops
     - 185.6 ps at 4 capture flops
   * - ``antenna``
     - 2 nets
     - none

Mutants: 29 of 30 caught, and 17 of 20 in control logic, against bars of
26 and 14. The control survivors are ``u_output.prefer`` inverted and
``u_ingest.second_valid`` left without a reset, besides the known
``end_has_best`` survivor; no better test has been written for them yet.

The project's own checks on the same database: scan shift passes through
all 8 chains (7,411 flops), the four-state reset simulation passes, the
clock report fails (SRAM lead 0.532 to 0.822 ns at slow, against 0.3 to
0.8, and the decided-bit stream flops up to 0.075 ns after the register
mean, which the ECO's stream tap would have moved), and the floorplan check
fails on 13 cells (4 logic cells at channel mouths, 9 antenna diodes that
the routing stage put inside channels).

``late-12``: the late change on the rebuilt base
------------------------------------------------

``make late-change`` on ``drt-12``'s final database, at 4 threads beside
``signoff-5``. It moved the decided-bit stream's pins to the east edge
(y 1009.68 to 977.76 um, within engine 1's corridor at y 973.60 to 1013.60
um), repaired the stream's nets and rerouted 222 of 293 touched nets, with
one antenna round (6 diodes)::

    cells: 47 added, 46 resized, 0 moved, 0 removed of 79875 standard cells (0.116%)

Port slack against the late budgets (3.5 ns on ``s_axis_*``, 3.8 ns on
``m_axis_*``), extracted:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``m_axis`` outputs
     - 1.570
     - 0.253
   * - ``m_axis_tready``
     - 0.449
     - 0.458
   * - ``s_axis`` inputs
     - 1.256
     - 0.102
   * - ``s_axis_tready``
     - 2.544
     - 0.179

Before repair, with placement parasitics, ``m_axis_tready`` missed by
1.138 ns at slow, and -0.298 ns after it; the extracted figure is the one
above. The whole design reads setup -0.098 ns and hold -0.021 ns, the
base's own misses. A partial sign-off, ``signoff run
signoff/mtd_top-late.toml --only lock,frozen,goals`` (run ``late-frozen``),
passed ``lock`` and ``frozen`` (4 of 4 items) and measured
``changed_cells_pct`` at 0.12394, against the goal of at most 3.0. Its
``goals`` check erred, since the bench and outline figures of the other
goals come from checks that a partial run leaves out. The comparison with
the base passes::

    clock cells: 2276 in the base, 2276 in the change, 0 differ in master, place or orientation
    registers: 7411 in the base, 7411 in the change, 0 differ in master, place or orientation
    standard cells: 79875 in the base, 47 added, 46 resized, 0 moved, 0 removed, 0.116% changed (limit 3.0%)
 The change's whole sign-off (``signoff/mtd_top-late.toml``)
has not been run.

``acs-12``: the ACS without a region
------------------------------------

The ACS registers of each engine were timed at the slow corner on
``drt-12``'s final database, from ``signoff-5``'s slow SPEF and the
functional constraints, with ``flow/scripts/acs_slack.tcl`` (``ACS_DB``,
``ACS_SPEF``, ``SRAM_LIB_DIR``). Engine 1, whose ACS region is not built, has
+0.747 ns on the recursion (``metric[45]`` to ``metric[98]``) and +0.574
ns on its worst ACS endpoint, which starts in the branch metric. Engine 0
has +0.136 ns, on a path from ``metric[32]``, the register that misses the
capacitance limit (354 fF).

``eco-13`` to ``eco-18``: the ECO on ``drt-12`` again
-----------------------------------------------------

Each try started from ``drt-12``'s routed database (``5_2_route.odb``) and
ran the fill stage with ``ECO_ROUNDS=1``.

``eco-13`` put a routing obstruction on Metal4 over every SRAM, 2 um inside
its outline, while the round routed. The detailed route still ended its 30
passes with 32 shorts, now against the obstruction as well as the supply
pins, on the same three nets::

    violation type: Short
        srcs: obstruction:  net:net41329
    violation type: Short
        srcs: net:net41329 net:VSS

The routed database shows why. ``drt-12`` had taken these nets out of the
core: ``net41530`` leaves its driver at engine 1's reversal mouth (1933.4,
99.1 um), drops on Metal4 to y 5.9 um, runs east on Metal3 below the
reversal SRAM, climbs Metal2 at x 2745.6 um and comes back to its pin at
x 2715.9 um. Between the core and the die edge lies a corridor about 10 um
wide on every side, and ``drt-12`` runs signal and clock nets through it
(49 signal nets, as ``eco-20`` counted them). In
the ECO only the nets of changed cells are rerouted, and their corridor
tracks were held by nets that kept their wires, so the router crossed the
macros. The obstruction was taken out again.

``eco-14`` added two repairs to the round, which stay: capture flops whose
clock leaf buffer stands in another channel move to a leaf of their own
channel and gated clock (14 flops, within 0.054 ns of their arrival; the
flop ``u_engine1.u_traceback.bank_capture[42]`` had 185.6 ps of clock slew
at typical in ``signoff-5``, from a leaf buffer 268 um away across a pair of
SRAMs), and the design repair holds the kit's fanout limit of 8. Its
detailed route bounced between 12 and 50 violations on the same nets and
was stopped.

``eco-15`` to ``eco-17`` held the corridor nets out of repair. With their
cells ``dont_touch``, design repair stopped at once (``RSZ-3006``, a
``dont_touch`` load that it meant to buffer); with the cells locked while
legalizing, two of them failed the row check (``DPL-0004``). With only the
nets held and resized cells put back (``eco-17``), setup repair reached
+0.008 ns with placement parasitics, hold repair added 15 buffers, and the
detailed route still ended with 8 shorts on Metal4, on ``net31693`` and
``net41228``, most likely because legalization had moved cells of those
nets in the channels, so that they were rerouted after all. Its antenna
repair then crashed (signal 11 in ``RepairAntennas::setDiodeLoc``). The
clock-leaf move had removed a diode in that run, the likely cause, so the
move now takes such a diode along to the new leaf net instead.

``eco-18`` routed every net again after the round's changes
(``ECO_REROUTE = all``), as the routing stage does, so that the corridor
nets could share the corridors again. Its first pass found 17,629
violations against 17,785 in ``drt-12``, but where ``drt-12`` went on
46, 9, 7 and 0, this route stayed at 21 to 29 from its fifth pass on, 22 of
them shorts on Metal4, and was stopped at its twelfth::

    Viol/Layer      Metal4
    Metal Spacing        1
    Short               22

Two of the nets that shorted in every try carry antenna diodes far from
their pins. ``net31693``, the shared write data of engine 1's first two
survivor banks, has all its pins in one channel but four diodes in two
other channels of the stack, and ``net41228`` has five such diodes. Every
route of these nets must reach the diodes, round the stack's end and along
the east corridor. The routing stage's antenna repair had placed them
there. The round now moves each diode whose net has no other cell in its
channel to the nearest net that drives an SRAM input in that channel (nine
diodes on ``drt-12``, the same nine that the floorplan check counts as
strays in ``own-12``).

Both kinds of route were then tried with the diodes moved, side by side.
``eco-19`` routed every net again at 10 threads: its 30 passes ended at 7
violations (17,749, 4,158, 3,231, 70, 15 and so on), one antenna round
followed (none left), and its route ended with 18 shorts. ``eco-19t``
rerouted only the touched nets at 5 threads and ended its 30 passes with
12. In both the two diode nets were gone from the report, and the shorts
were on the remaining pair, engine 1's reversal inputs ``A_DIN[0]`` and
``A_DIN[2]``::

    10 violation type: Short    srcs: net:net41329 net:VDD
     8 violation type: Short    srcs: net:net41530 net:VSS

Both run from the reversal mouth to the far end of the channel, where
``drt-12`` took them along the south corridor and up the east corridor
(``eco-13``). Design repair resizes their drivers for slew (0.631 and
0.619 ns against 0.595 at slow in ``signoff-5``), and once rerouted they
find that path taken. ``eco-20`` therefore holds the corridor nets out of
the round again (``ECO_HOLD_CORRIDORS = 1``): the nets are ``dont_touch``,
their cells too while setup repair sizes, and any cell that design repair
resized gets its master back. With the diodes moved, legalization no
longer moves a cell of theirs in a channel, and only the touched nets are
rerouted.

``eco-20``: the ECO routes clean
---------------------------------

``make steps`` with ``ECO_ROUNDS=1 ECO_REROUTE=touched
ECO_HOLD_CORRIDORS=1 NUM_CORES=5`` on ``drt-12``'s routed database, at
commit 6fd20e0 (the defaults since e977f97). The round's report
(``5_eco.rpt``)::

    routed, before the ECO       setup WNS   -0.392 ns  TNS     -2.926 ns  hold WNS   -0.021 ns
    stream flops: register mean 3.516 ns, 3 of 39 later than 3.486 ns, 3 moved up their clock chain
    clock leaves: 7 capture flops moved to a leaf of their own channel with 1 antenna diodes, 7 left
    stray diodes: 9 antenna diodes moved to a net of their own channel
    corridor: 49 signal nets through the edge corridors held, with 137 cells
    corridor: 0 cells resized by design repair put back
    round 1: 185 cells added, 899 changed, 0 removed, 5026 nets rerouted
    round 1: 2 antenna repair rounds, 0 nets left over the antenna rule
    after round 1                setup WNS   -0.008 ns  TNS     -0.017 ns  hold WNS    0.021 ns

The detailed route reached no violation in its seventh pass (4,885, 530,
404, 8, 2, 2, 0), and two antenna rounds (22 nets, then 3) each routed
clean again. The slack figures are the ECO's own view, the nominal
extraction scaled to the corners. Seven capture flops found no leaf of
their own channel within 0.06 ns of their arrival with the extracted
parasitics, where the same step had placed all fourteen with placement
parasitics; they keep their leaves. The fill stage with the ECO took 50
minutes at 5 threads, the final report 6.5 minutes.

Two changes to the ECO script came after this run, so a rebuild from this
commit on differs from ``eco-20`` in them. The clock-leaf move now counts
the diodes that go along with a flop against the fanout limit: here one
went with ``bank_capture[49]`` and left ``clkbuf_5_22__f`` driving 9 sinks
(``signoff-6``'s fanout report); on ``drt-12``'s database with placement
parasitics the step then moves 12 flops and leaves 2. The option to route
every net again (``ECO_REROUTE``), which ``eco-18`` and ``eco-19`` showed to
be of no help, is gone.

``mutants-tb``: better tests for two control survivors
------------------------------------------------------

The mutant check of ``signoff-5`` left two survivors in the control draw
besides ``end_has_best``. The testbench now holds the output merge to the
specification's round-robin order: in the run ``stalls``, both engines
decode into a stalled output, which then takes one beat every 32 cycles,
and 48 paced beats must alternate between the engines. With ``prefer <=
pick`` the run fails::

    BENCH FAIL merge: paced beats 1 and 2 both come from engine 0 while both engines hold beats

The run ``r4`` now ends with a core reset while the sample stream is held
low past the partner-lead limit, after which the counters must read zero,
no beat may appear and the short case must decode. It catches a
``second_valid`` that keeps its value through reset. The survivor in the
draw is a different mutant: the flop's reset is tied off, but it still
takes ``remaining[1]``, which is 0 throughout a reset, and the
specification keeps ``clk`` running through every reset of at least four
cycles, so no test that keeps the reset rules can see it (the reason is
in ``signoff/pending``). ``signoff run --only mutants`` on the new
testbench (commit 8fcb82d, 4 threads): 29 of 30 caught, and 19 of 20 in
control. ``signoff run --only design,bench`` on the same testbench passed
all twelve runs. The bench still has its twelve runs, the most that the design
check allows, so the two checks were added to existing runs; together the
runs simulate 3.2 s.

``signoff-6``: the whole sign-off of the ECO'd base
---------------------------------------------------

Command: ``signoff run signoff/mtd_top.toml --record -j 8`` at commit
e977f97, on ``eco-20``'s final database, which ``make signoff`` builds now.
It took 43 minutes::

    FAIL  clocks       16 of 17 items passed, 2495 s
            fail pending/*: nothing fails under the pending row mtd_top:clocks: remove the row
    SIGNOFF FAIL mtd_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-5`` (``drt-12``, no ECO)
     - ``signoff-6`` (``eco-20``)
   * - Setup, slow
     - -0.099 ns, 3 endpoints
     - -0.008 ns, 3 endpoints (TNS -0.016 ns)
   * - Hold, fast
     - -0.021 ns
     - +0.014 ns
   * - Slew misses, slow / typical
     - 21 / 5
     - 10 / 4
   * - Capacitance misses
     - 1 (354 fF)
     - 1 (381 fF)
   * - Fanout misses
     - 4
     - 4
   * - Clock slew, typical
     - 185.6 ps at 4 pins
     - within 150 ps
   * - DRC
     - 170 NW.b
     - none
   * - Standard-cell area
     - 1.186 mm2
     - 1.190 mm2

All three setup misses start at ``u_engine0.u_acs.metric[32]``, whose
``sg13g2_sdfrbpq_1`` drives 381 fF with a slew of 2.40 ns at slow. Its net
is one of the 49 corridor nets that the ECO keeps as routed, so neither it
nor its flop changed. The ten slew misses are eight SRAM address pins, one
read enable and one reversal data input (``A_DIN[0]``, a held corridor
net), and the fanout misses are led by the channel
drivers ``channel_split_122`` and ``_134`` with 32 SRAM pins each. The
address nets and the channel drivers are not among the held nets, yet the
ECO's design repair left them as they were; the cause has not been found.
The pending row of ``clocks`` is removed, and those of ``slack`` and
``electrical`` carry the new figures.

``own-20``: the project's own checks on ``eco-20``
--------------------------------------------------

``make own-checks`` at commit e977f97: scan shift passes (7,411 flops, 8
chains), the four-state reset simulation passes, the TopMetal2 check
passes. The clock report fails on the stream flops alone, clocked up to
0.073 ns after the register mean at slow (the SRAM clocks lead by 0.518 to
0.798 ns, inside 0.3 to 0.8). The ECO's stream tap had moved three of the
39 flops, but judged them against a mean of 3.516 ns from its own
parasitics, where the report reads 3.429 ns. The floorplan check fails on
two antenna diodes that the ECO's antenna repair placed in the channel
above engine 1's reversal SRAM::

    FAIL: ANTENNA_201 (sg13g2_antennanp) is logic in the channel at y 76 um
    FAIL: ANTENNA_204 (sg13g2_antennanp) is logic in the channel at y 76 um

The nine stray diodes that it counted on ``drt-12`` are gone.

``late-13``: the late change on the ECO'd base
----------------------------------------------

``make late-change LATE_CORES=4`` on ``eco-20``'s final database, at
commit e977f97::

    cells: 43 added, 45 resized, 0 moved, 0 removed of 80060 standard cells (0.110%)
    routing: 288 nets touched, 221 lost their wires
    routing: 0 antenna rounds, 0 diodes, 0 rerouted nets over the antenna rule
    m_axis_tready    slow  setup   0.415 ns  hold   1.154 ns
    design: setup WNS -0.008 ns, hold WNS 0.022 ns

The comparison passes (2,276 clock cells and 7,411 flops identical). The
late configuration's change count now divides by the 80,060 standard cells
of this base. ``make own-checks-late`` gives the base's results: scan shift
and reset pass, and the clock report (stream flops up to 0.074 ns after the
mean) and the floorplan check (the same two diodes) fail.

``signoff-late-1``: the whole sign-off of the late revision
-----------------------------------------------------------

Command: ``signoff run signoff/mtd_top-late.toml --record -j 6`` at commit
6b438a9, on ``late-13``'s final database, beside ``signoff-6``. It took
55 minutes::

    FAIL  electrical   3 of 19 items passed, 1488 s
    PASS  frozen       4 of 4 items passed, 796 s
    PASS  drc          3 of 3 items passed, 3318 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL mtd_top-late (not signed off): 28 passed; failed: electrical; open: slack

Its ``slack`` and ``electrical`` misses are the base's, with the same
figures (setup -0.008 ns from ``u_engine0.u_acs.metric[32]``; 10 slew, 1
capacitance and 4 fanout misses at slow). ``electrical`` failed rather
than stayed open because the late configuration had no row for it; the
row is written now, with the figures. ``frozen`` finds no change to the
ports, logic, clock tree or outline, and ``changed_cells_pct`` is 0.117%
against at most 3%. ``lvs``, ``drc``, ``routing``, ``antenna``, ``equiv``,
``clocks`` and the rest pass.


``signoff-6``'s misses traced to their causes
---------------------------------------------

Read in OpenROAD sessions kept out of the flow (run ``probe-20``): on
``eco-20``'s final database with ``signoff-6``'s slow-corner extraction,
and on ``drt-12``'s routed database with the ECO's own slow-corner
extraction of it:

- The slew misses at the sample SRAMs' address pins are on nets whose
  driver stands on the far side of the stack: ``place36625`` (a
  ``sg13g2_buf_2`` at x 265, y 1442 um) drives ``A_ADDR[0]`` of
  ``u_engine0.u_samples.g_ring[0].g_macro[1]``, whose pins face the
  channel at y 1132 to 1232 um, through 214 fF of wire that runs round the
  stack's inner end. Design repair flags the pin from the extracted slew
  (0.961 ns on ``eco-20``, 0.960 on ``drt-12``), but builds its repair
  from a Steiner estimate that goes straight through the SRAM (0.300 ns on
  ``drt-12`` with placement parasitics) and so changes nothing. Run on
  ``eco-20``'s database alone, ``repair_design`` left ``place36625`` and
  the four nets below as they were.
- The four fanout misses are nets into 27 or 32 SRAM pins of one channel
  (``channel_split_122``, ``_134``, ``wire42231``, ``wire42232``), which
  design repair did not split either.
- ``u_engine0.u_acs.metric[32]`` drives its ACS logic beside it and, by the
  scan stitching, the scan input of ``u_engine0.u_reversal.word[58]``
  623 um away in engine 0's reversal channel, with an antenna diode
  (``ANTENNA_99``) out there; that wire made the 381 fF and the 8 ps
  setup miss.
- The stream tap looked the output flops up by their timing names, which
  odb spells with escaped brackets, so it found only the flops without a
  bus index (it moved three) and skipped the rest without a word. On
  ``drt-12``'s routed database all 39 arrive 0.034 to 0.064 ns after the
  register mean (3.516 ns at slow with the ECO's extraction), so the miss
  of ``own-20`` was there before the ECO.

``eco-21``: SRAM pin buffers, scan branch, stream leaves
--------------------------------------------------------

``make steps`` (fill stage onwards) with ``NUM_CORES=8`` on ``drt-12``'s
routed database, at commit ef802a0. New steps in the round, ahead of design
repair: every group of up to 8 SRAM pins of one net and channel gets a
``sg13g2_buf_4`` in the channel's fifth row from the pins (16 buffers on
the four nets); every SRAM input pin over 0.50 ns extracted slew gets one
beside it (53 pins, 43 buffers); a corridor net over 0.21 pF with scan
loads over 300 um from its driver gets a buffer at the driver for them
(``metric[32]`` only); and the stream tap, now finding all 39 flops, moves
the buffers of their 8 clock leaves up one level. The detailed route ended
with 11 shorts after 30 passes and 20 after the antenna round, all on
``net41242`` over engine 0's first survivor bank on Metal4; the ECO's
own view read setup -0.114 ns. Two causes, read from the round's database:

- Design repair buffered ``net41242`` (two ``A_DIN`` pins each of engine
  0's survivor banks 0 and 1, in the channel between them) along its
  Steiner estimate, and legalization put the buffer ``wire43512`` above
  bank 0 (x 685, y 641 um), from where the net can only reach its pins
  over the SRAM.
- ``metric[32]`` kept ``ANTENNA_99`` out by the reversal channel, so its
  rerouted net still went there (397 fF), and its ACS paths missed by
  0.114 ns.

The run was stopped after the ECO round.

``eco-22``: the ECO with SRAM nets out of design repair
-------------------------------------------------------

The same command at commit 68a9662. Nets into SRAM input pins, and the
nets into the buffers that the round puts beside them, are ``dont_touch``
while design repair runs (3,282 nets), and free again for setup and hold
repair, which only size and pad; the scan-branch buffer takes the far
diode along. The round's report (``5_eco.rpt``, lists cut)::

    routed, before the ECO       setup WNS   -0.392 ns  TNS     -2.926 ns  hold WNS   -0.021 ns
    stream flops: register mean 3.516 ns, 39 flops on 8 leaves, 8 leaves later than 3.486 ns, 8 moved up, 0 still later
    clock leaves: 7 capture flops moved to a leaf of their own channel with 1 antenna diodes, 7 left
    stray diodes: 9 antenna diodes moved to a net of their own channel
    scan branches: u_engine0.u_acs.metric\[32\] (0.354 pF) gets a buffer for u_engine0.u_reversal.word[58]$_DFF_P_/SCD ANTENNA_99/A
    SRAM pin fanout: 16 buffers on 4 nets
    SRAM pin slew: 53 pins over 0.50 ns, 43 buffers beside them
    corridor: 49 signal nets through the edge corridors held, with 138 cells
    SRAM nets: 3282 nets into SRAM pins and their buffers left out of design repair
    round 1: 141 cells added, 803 changed, 0 removed, 3929 nets rerouted
    round 1: 1 antenna repair rounds, 0 nets left over the antenna rule
    after round 1                setup WNS   -0.089 ns  TNS     -0.586 ns  hold WNS    0.019 ns

The detailed route reached no violation in its fifth pass (4,078, 521,
332, 1, 0), and the antenna round (8 nets, 12 diodes) routed clean again
in four. Every endpoint under 0 ns in the ECO's own view is a scan-enable
pin (``SCE`` of ``u_engine1.u_reversal.word[0..5]`` at -0.09 ns and of four
capture flops at -0.02 ns), timed there because the flow's SDC leaves
``scan_en`` free; sign-off's modes hold it by case analysis. The worst data
endpoint is ``u_engine1.u_traceback.trace_state[2]`` at +0.01 ns. The fill
stage with the ECO took 31 minutes at 8 threads, the final report 7.7.
Only a comment of ``eco.tcl`` has changed since (d98cb2e, the stream tap's
reason).

A first whole sign-off of ``late-14`` (at 9a1c898, 6 threads) was stopped
after 27 minutes, unfinished, once ``signoff-7`` had shown the pending rows
of ``slack`` and ``electrical`` to be stale for the base; it was started
again as ``signoff-late-2`` with the rows removed.

``signoff-7``: the whole sign-off of ``eco-22``
-----------------------------------------------

Command: ``signoff run signoff/mtd_top.toml --record -j 8`` at commit
68a9662, on ``eco-22``'s final database, beside the late change. It took
45 minutes::

    FAIL  electrical   19 of 20 items passed, 1848 s
            fail pending/*: nothing fails under the pending row mtd_top:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 1850 s
            fail pending/*: nothing fails under the pending row mtd_top:slack: remove the row
    SIGNOFF FAIL mtd_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup is met (+0.008 ns), hold too (+0.011 ns), and every slew,
capacitance and fanout item passes at every corner in both modes; the two
checks failed only on their pending rows, which are removed. Standard-cell
area is 1.189 mm2.

``own-22``: the project's own checks on ``eco-22``
--------------------------------------------------

Scan shift (7,411 flops through 8 chains), the four-state reset simulation
and the TopMetal2 check pass, and the floorplan check now passes on the
final database (4,922 cells in the 8 channels, none a stray). The clock
report, which now reads sign-off's extraction of each corner, passes at
every corner of both modes but one: at slow in ``func`` the SRAM clocks
lead the register mean by 0.514 to 0.800 ns, the earliest at the window's
0.8 ns edge and over it by less than 1 ps. On ``drt-12``'s database, read
from the ECO's slow-corner extraction of it, which scales the nominal
extraction by 1.12 as sign-off's does (run ``probe-20``), the lead was
0.515 to 0.813 ns, so the ECO did not make it; ``own-20`` read 0.798 with the nominal extraction. The decided-bit
stream flops are clocked 0.026 ns before the register mean at slow, 0.017
at typical and 0.001 at fast.

``late-14``: the late change on ``eco-22``
------------------------------------------

``make late-change LATE_CORES=4`` at commit 68a9662::

    cells: 43 added, 46 resized, 0 moved, 0 removed of 80016 standard cells (0.111%)
    routing: 286 nets touched, 219 lost their wires
    routing: 0 antenna rounds, 0 diodes, 0 rerouted nets over the antenna rule
      m_axis outputs   slow  setup   1.697 ns  hold   0.555 ns
      m_axis_tready    slow  setup   0.385 ns  hold   1.180 ns
      s_axis inputs    slow  setup   1.246 ns  hold   0.388 ns
      s_axis_tready    slow  setup   2.545 ns  hold   0.537 ns
    design: setup WNS 0.008 ns, hold WNS 0.019 ns

``make late-compare`` passes (2,276 clock cells and 7,411 flops
identical). The late configuration now divides by the base's 80,016
standard cells. The late revision's own checks (``own-late-14``): scan
shift, reset, TopMetal2, floorplan and the comparison pass.

``signoff-8`` and ``signoff-late-2``: both revisions pass
---------------------------------------------------------

With the pending rows of ``slack``, ``electrical`` and the floorplan check
removed (d98cb2e), the whole sign-off of each revision ran again with
``--record``, side by side (8 and 6 threads)::

    signoff run signoff/mtd_top.toml --record -j 8
    SIGNOFF PASS mtd_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/mtd_top-late.toml --record -j 6
    SIGNOFF PASS mtd_top-late: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-8`` (``eco-22``)
     - ``signoff-late-2`` (``late-14``)
   * - Setup, slow ``func``
     - +0.008 ns (``u_engine1.u_traceback.trace_state[2]``)
     - +0.008 ns
   * - Hold, fast ``func``
     - +0.011 ns (``s_axis_tvalid`` to ``u_ingest.input_fresh``)
     - +0.011 ns
   * - Setup, slow ``shift``
     - +0.959 ns
     - 
   * - Electrical
     - no miss at any corner in either mode
     - no miss
   * - Clock slew, typical
     - 127.8 ps at most
     - 
   * - IR drop
     - 0.14% (1.64 mV) on VDD
     - 0.14%
   * - Change count
     - 
     - 0.119% (at most 3%), ``frozen`` passes
   * - Standard-cell area
     - 1.189 mm2
     - 

The project's clock report on the late revision (``own-late-14``, from
``signoff-late-2``'s extraction) reads the base's SRAM lead (0.514 to
0.800 ns at slow, failing at the 0.8 edge) and stream flops 0.024 ns
before the mean at slow, 0.016 at typical and under 1 ps at fast.

``views-22`` and ``views-late-14``
----------------------------------

``make views views-compare`` on ``eco-22`` and ``make views-late
views-compare-late`` on ``late-14`` (commit d98cb2e): every slow Liberty
arc agrees with flat timing within 0.5 ps on the base and 2.8 ps on the
late revision; ``make test-views-compare`` fails on its spoiled view on
the new base, as it must. The tables are in ``doc/integration.rst``.

``release-8`` and ``release-late-2``: the release bars
------------------------------------------------------

``signoff run signoff/mtd_top.toml --release -j 8`` and ``signoff run
signoff/mtd_top-late.toml --release -j 6`` at commit 080bba6, on the
databases of ``signoff-8`` and ``signoff-late-2``::

    SIGNOFF PASS mtd_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mtd_top-late: 31 passed; not applicable: rebuilt, levels, faults

Both note that the kit's extra DRC rule sets were not run, since the
design has over 10,000 cells. These runs are not the release run: that one
is ``make signoff`` from a clean checkout at the release commit, which has
not been run, so release 1.0 is not recorded.
