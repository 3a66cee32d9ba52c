Runs
====

Each row is one run of the flow or of the sign-off command. Slack is at the
slow corner in ``func`` with ideal clocks before the clock tree, 5% OCV and
the specification's uncertainty. Area is standard-cell area without the
macros. Runs with a record have their own page.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - ``synth-pm9``, ``synth-pm10``, ``synth-pm12``
     - 6661cc9
     - synthesis
     -
     -
     -
     -
     -
     - 0.96 (PM_WIDTH 9)
     - :doc:`synth-pm-width`
   * - ``place-pm10``
     - 6661cc9 (PM_WIDTH 10)
     - detailed placement
     - -0.229
     - -2.84
     - -0.55
     - not routed
     - not run
     - 1.34
     - :doc:`place`
   * - ``place-pm9``
     - 4441258
     - detailed placement
     - -0.06
     - -0.19
     - -0.61
     - not routed
     - not run
     - 1.28
     - :doc:`place`
   * - ``bench-pm9``
     - 1dc406d
     - ``signoff --only lock,design,bench``
     -
     -
     -
     -
     -
     -
     - 12 of 12 runs pass, 4.00 decided bits a cycle
   * - ``function-pm9``
     - 09da20f
     - ``signoff --only lock,design,bench,mutants``
     -
     -
     -
     -
     -
     -
     - 12 of 12 runs pass, 4.00 decided bits a cycle; mutants 25 of 30
       (bar 26) and the control draw passing
   * - ``early-pm9``
     - 1dc406d
     - ``signoff --early`` on ``3_3_place_gp.odb``
     -
     -
     -
     -
     -
     -
     - PARTIAL: lock, sdc, constrained and exceptions pass
   * - ``cts-pm9``
     - 1dc406d
     - clock tree and post-tree setup repair
     - -1.61
     - -79.35
     - 11,530 endpoints fail
     - not routed
     - not run
     -
     - :doc:`cts`
   * - ``ci-b67cca9``
     - b67cca9
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 27 minutes; mutants open as listed, early sign-off PARTIAL
       with its four checks passing
   * - ``mutants-1``, ``mutants-2``
     - 1dc406d, 70a6dcf
     - ``signoff --only mutants``
     -
     -
     -
     -
     -
     -
     - 25 of 30 caught both times; :doc:`mutants-and-ci`
   * - ``ci-1``, ``ci-2``
     - 09da20f, 3aa674b
     - ``.ci/run`` on a clean clone
     -
     -
     -
     -
     -
     -
     - failed: engine rate check at the wrong width, then halo cells before
       legalization; :doc:`mutants-and-ci`
   * - ``cts-tap``
     - cffb76d
     - clock tree, SRAM clock tap, setup and hold repair
     - -0.31
     - -4.31
     - +0.05
     - not routed
     - not run
     -
     - :doc:`first-pass`
   * - ``grt-1``, ``grt-2``, ``grt-3``
     - cffb76d, 8378035, 56977b3
     - global route, stopped
     -
     -
     -
     - 8,484, 3,030 and about 2,000 tracks, not converging
     - not run
     -
     - :doc:`first-pass`
   * - ``place-offset``
     - not committed
     - detailed placement of a trial RTL that looks the offsets up as a
       beat enters the ingest head
     - -0.15
     - -1.22
     -
     - not routed
     - not run
     -
     - :doc:`first-pass`; not adopted
   * - ``function-2``
     - e7f4712
     - ``signoff --only lock,design,bench,mutants``
     -
     -
     -
     -
     -
     -
     - 12 of 12 runs pass; mutants 28 of 30, control draw 17 of 20;
       coverage 100% of lines and branches (``coverage-after``)
   * - ``pre-tap``
     - 3b40ae3
     - ``signoff --only size,structure,equiv,rtl,gatesim`` on the
       database of ``cts-tap``
     -
     -
     -
     -
     -
     -
     - size, equiv and gatesim pass; structure passed once the register
       port's unused bits were listed; rtl fails on 220 ACS registers
   * - ``grt-4``, ``grt-5``
     - 0238051, 747d893
     - global route; ``grt-4`` stopped in its repair, ``grt-5`` written
       without repair
     - -5.90 (``grt-5``, unrepaired)
     - -701.26
     - 234 endpoints fail
     - 3,001 and 1,888 tracks
     - not run
     -
     - :doc:`first-pass`
   * - ``logic-grt``
     - 747d893
     - ``signoff --only`` the function, logic, placement, macro and grid
       checks on the database of ``grt-5``
     -
     -
     -
     -
     -
     - 1.44 (placed cells, 57.4% utilization)
     - lock, design, bench, coverage (100%, 100%), mutants (28 of 30, 17 of
       20), gatesim, size, equiv, structure, crossings, placement and
       macros pass; rtl fails on 220 ACS registers; grid fails on 32,100
       supply pins of late cells, which the final stage connects; sdc,
       constrained and exceptions need a routed database
   * - ``function-3``
     - 94f2c1a
     - ``signoff --only design,bench,coverage,mutants`` with the extra
       ``offset_capture`` run
     -
     -
     -
     -
     -
     -
     - 16 of 16 bench items, offset capture passing; coverage 100%, 100%;
       mutants 28 of 30, control 18 of 20
   * - ``drt-1``
     - 747d893
     - detailed routing from ``grt-5``, not finished in the session
     -
     -
     -
     - 1,888 tracks (from ``grt-5``)
     - 620 router markers after 13 passes
     -
     - :doc:`first-pass`
   * - ``ci-7a0083e``, ``ci-2211c53``
     - 7a0083e, 2211c53
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - both pass, in 26 and 38 minutes (the second beside detailed routing)
   * - ``rtl-synth``
     - 63484b2
     - ``signoff --only rtl`` on the synthesized netlist
     -
     -
     -
     -
     -
     -
     - rtl passes 7 of 7 items (ACS register names kept)
   * - ``function-4``
     - 63484b2
     - ``signoff --only lock,design,bench,coverage,mutants``
     -
     -
     -
     -
     -
     -
     - bench 16 of 16; coverage 100%, 100%; mutants 28 of 30, control 18 of
       20
   * - ``grt-6a``
     - 12a958f, with 40 um halos
     - global routing (stopped after the main route)
     - -0.088 (after the tree)
     -
     -
     - 0 tracks
     - not run
     -
     - :doc:`routed-pass`; not adopted
   * - ``grt-6``
     - 12a958f
     - global routing with repair and antenna repair
     - -0.317
     - -2.94
     - -0.034
     - 0 tracks
     - not run
     - 1.45 (57.3% utilization)
     - :doc:`routed-pass`
   * - ``logic-grt6``
     - 12a958f
     - ``signoff --only`` the checks that need no routing, on ``grt-6``
     -
     -
     -
     - 0 tracks
     -
     -
     - placement, size, structure, crossings, equiv, macros, gatesim and
       rtl pass; grid fails on 31,792 supply pins of late cells
   * - ``drt-2``
     - 12a958f
     - detailed routing and antenna repair from ``grt-6``
     - -2.126 (extracted)
     - -89.85
     - -0.000
     - 0 tracks
     - 0 router markers, 0 antenna violations
     -
     - :doc:`routed-pass`
   * - ``eco-1``
     - 23c0d7a
     - ECO, fill, final report and GDS
     - -0.738 (extracted)
     - -19.91
     - +0.000
     - 0 tracks
     - 0 router markers
     - 1.45 (57.3% utilization)
     - :doc:`routed-pass`
   * - ``ci-ced073c``
     - ced073c
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 43 minutes, niced beside detailed routing
   * - ``signoff-1``
     - 4ba4edb (database of ``eco-1``)
     - whole ``signoff run --record``, not ended: DRC still running
     - -1.456 (slow, func)
     -
     - -0.013 (fast, func)
     - 0 tracks
     - DRC not ended; LVS one supply short
     -
     - :doc:`routed-pass`; antenna, electrical, clocks, lvs and slack fail
       (pending rows), 20 checks pass
   * - ``eco-2``
     - 4ba4edb
     - ECO with antenna repair, side run to fill only
     - -0.738 (extracted)
     - -18.09
     - +0.000
     - 0 tracks
     - 0 router markers, 0 antenna violations
     -
     - :doc:`routed-pass`; not the signed database
   * - ``ci-4ba4edb``
     - 4ba4edb
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 37 minutes, niced beside the sign-off run
   * - ``eco-0a``, ``eco-0b``
     - 12a958f, ced073c (ECO script in progress)
     - ECO on the ``drt-2`` database, failed
     - -2.126 (before the ECO)
     - -89.85
     -
     - 0 tracks
     -
     -
     - :doc:`routed-pass`: stopped on stale estimates after the stream taps
       (EST-0104), then on unrouted nets of the new buffers
   * - ``noeco``
     - ced073c, ``ECO_ROUNDS=0``
     - fill, final report and GDS without the ECO, a fallback in its own
       build folder
     - -2.126 (extracted, before any ECO)
     -
     -
     - 0 tracks
     - ``signoff --only antenna``: pass; stopped before DRC and LVS
     -
     - not adopted; TopMetal2 check passes on its GDS
   * - ``signoff-2``
     - 579c268 (database of ``eco-1``)
     - whole ``signoff run --record``, ended (extra DRC rule sets left out)
     - -1.456 (slow, func)
     -
     - -0.013 (fast, func)
     - 0 tracks
     - DRC 2 M2.b and 2 NW.b1 at an SRAM joint; routing and LVS one supply
       short there
     - 1.45
     - :doc:`second-pass`; SIGNOFF FAIL: drc and routing fail, antenna,
       lvs, slack, clocks and electrical open, 22 checks pass
   * - ``ci-86bcd21``
     - 86bcd21
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 41 minutes, niced beside global and detailed routing
   * - ``place-7``, ``cts-7``
     - 4eae360, 04ea322
     - floorplan with 2 um SRAM joints, placement, tree with the clock split
     - -0.115 (placement estimates, after the tree)
     - -0.33
     -
     - not routed
     - not run
     -
     - :doc:`second-pass`
   * - ``grt-7``
     - 04ea322
     - global routing and repair
     - -0.36
     - -15.75
     - +0.050
     - 0 tracks
     - not run
     -
     - :doc:`second-pass`
   * - ``drt-3``
     - 04ea322
     - detailed routing and five antenna rounds
     - -1.791 (extracted)
     - -89.65
     - -0.079
     - 0 tracks
     - 0 router markers, 2 antenna nets left
     -
     - :doc:`second-pass`
   * - ``eco-3``
     - 581f13d
     - ECO, two rounds, fill, final report and GDS
     - -0.137 (extracted, the ECO's view)
     - -1.623
     - +0.039
     - 0 tracks
     - 0 router markers, 2 antenna nets left
     -
     - :doc:`second-pass`; not through sign-off
   * - ``noeco-2``
     - 04ea322, ``ECO_ROUNDS=0``
     - fill, final report and GDS of ``drt-3`` without the ECO, a side run
     - -1.79 (final report)
     - -89.65
     -
     - 0 tracks
     - see ``signoff-3``
     - 1.45 (57.3% utilization)
     - :doc:`second-pass`; own checks all pass
   * - ``signoff-3``
     - cbed01c (database of ``noeco-2``)
     - whole ``signoff run --record``, ended
     - -2.604 (slow, func)
     -
     - -0.062 (slow)
     - 0 tracks
     - DRC, LVS and routing pass
     - 1.45
     - :doc:`second-pass`; SIGNOFF OPEN: antenna, slack, clocks and
       electrical open, 25 checks pass
   * - ``signoff-eco3``
     - aa5aa94 (database of ``eco-3``)
     - ``signoff run --only slack,electrical,clocks``, partial
     - -0.760 (slow, func)
     - -29.45
     - +0.026
     - 0 tracks
     - not run
     -
     - :doc:`second-pass`; hold met; 39 slew, 3 capacitance misses;
       clock slew 309 ps
   * - ``ci-7656868``
     - 7656868
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 37 minutes, with nothing else running
   * - ``signoff-4``
     - ee6d951
     - whole sign-off with ``--record`` on ``eco-3`` (what ``make signoff``
       builds)
     - -0.760
     - -29.45
     - 0.026
     - 0 tracks
     - 0
     - 1.458
     - :doc:`closure`; SIGNOFF OPEN: antenna, slack, clocks, electrical;
       25 pass
   * - ``corr-1``
     - dcbdde4
     - timing of ``eco-3`` from four sets of parasitics
     - -0.760
     - -29.45
     - 0.026
     -
     -
     -
     - :doc:`closure`; the flow's nominal view read -0.137; capacitance at
       1.12 and 0.88 reproduces sign-off
   * - ``function-fifo``
     - 4303e82 (RTL)
     - ``signoff run --only lock,design,bench,coverage`` on the RTL with the
       traceback FIFOs sized to their bounds
     -
     -
     -
     -
     -
     -
     - bench 16 of 16, coverage 100% of lines (682) and branches (341)
   * - ``mutants-fifo``
     - 4303e82 (RTL)
     - ``signoff run --only mutants`` on the same RTL
     -
     -
     -
     -
     -
     -
     - 29 of 30 caught (bar 26), 18 of 20 in control and one proved
       equivalent; the survivor is ``end_has_best`` set at ``dec_last``
   * - ``late-5``
     - 0985a34 and the late change's scripts
     - late change on ``eco-3``: pins moved, repeaters, incremental route
     -
     -
     -
     -
     - 0
     -
     - :doc:`closure`; 0.098% of cells changed; stream ports meet 3.5 and
       3.8 ns budgets; not through sign-off
   * - ``grt-9c``
     - 0985a34
     - global route of ``cts-9b``, adjustments 0.65, 0.5, 0.15
     - -0.150
     -
     - 0.019
     - 0 tracks
     -
     -
     - :doc:`closure`; ``grt-9b`` at 0.2, 0.2, 0.1 also free of overflow
   * - ``place-10`` to ``grt-10``
     - f34fe2c
     - global route, resized FIFOs, channel rule, tree of ``sg13g2_buf_4``
       leaves
     - -0.415
     - -5.0
     - 0.050
     - 0 tracks
     -
     - 1.173 (after the tree)
     - :doc:`closure`; 48 minutes to global route at 6 threads
   * - ``drt-10``
     - f34fe2c
     - detailed routing of ``grt-10``, 41 min 42 s at 10 threads
     - -0.239
     - -0.487
     - -0.096
     - 0 tracks
     - 0
     -
     - :doc:`closure`; extracted as sign-off does, before the ECO; one
       antenna round cleared both nets
   * - ``ci-981b3b6``
     - 981b3b6
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 24 minutes, beside ``drt-10``; function checks and flow
       side by side
   * - ``ci-32d3b2a``
     - 32d3b2a
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 23 minutes
   * - ``place-8a`` to ``place-8d``
     - 3ddbf5e (in progress)
     - placement with the channel rule, four failed tries
     -
     -
     -
     -
     -
     -
     - :doc:`closure`; 595 cells in channels, then DPL-0036 (321 and 192
       cells), then a resized flop over a blockage (DPL-0004)
   * - ``place-9``
     - 3ddbf5e
     - placement with the channel rule, resized FIFOs
     - -0.092
     - -0.213
     -
     -
     -
     -
     - :doc:`closure`; floorplan check passes after the stitching fix
   * - ``cts-9``, ``cts-9b``
     - 0985a34
     - clock tree of ``place-9``, stock buffers and ``sg13g2_buf_4`` leaves
     - -0.002
     -
     - 0.050
     -
     -
     - 1.218, 1.193
     - :doc:`closure`; tree 110,836 and 85,103 um2
   * - ``late-est``
     - f34fe2c (scripts)
     - late change estimated on ``eco-3``'s tree database
     - 0.192 (``m_axis_tready``)
     -
     - 0.472
     -
     -
     -
     - :doc:`closure`; no flop moved
   * - ``area-eco3``
     - 4332581
     - ``make area-report`` on ``eco-3``
     -
     -
     -
     -
     -
     - 1.458
     - :doc:`closure`; clock tree the largest growth (+145k um2)
   * - ``ci-c7d3fd6``, ``ci-782e47c``
     - c7d3fd6, 782e47c
     - ``.ci/run`` on a clean clone
     -
     -
     -
     -
     -
     -
     - failed: under ``make -j2`` the flow's floorplan targets raced (no
       rule for 2_1_floorplan.sdc); the second run was stopped when the
       flow waited on the checks' job slots; fixed in d8c15ef
   * - ``ci-d8c15ef``
     - d8c15ef
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 26 minutes
   * - ``place-11``
     - dacb2d0
     - detailed placement, from the power grid on (synthesis and floorplan
       of ``drt-10``)
     - -0.270
     - -0.733
     -
     - not routed
     - not run
     -
     - :doc:`rebuild`; the placement that ``cts-11`` and ``cts-12`` start from
   * - ``cts-11``
     - 773713f
     - clock tree (stopped once in the close step, then built)
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; an SRAM clock pin at 258 ps (typical, placement
       parasitics), which led to one clock buffer for each SRAM
   * - ``grt-11``
     - 773713f
     - global route, stopped
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; DPL-0036 on three resized capture flops
   * - ``cts-12``
     - 749c9c7, with the gap margin of 018235d
     - clock tree
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; no clock pin over 120 ps at typical (placement
       parasitics); two strays, then the close loop
   * - ``grt-12``
     - 018235d
     - global route
     - -0.420
     - -14.9
     - -0.027
     - 0
     - not run
     -
     - :doc:`rebuild`; 38 minutes, 24 of them in setup repair
   * - ``drt-12``
     - 018235d
     - detailed route
     - -0.392 (extracted)
     - -2.93
     - -0.021
     - 0
     - 0
     -
     - :doc:`rebuild`; 47 minutes at 10 threads, two antenna rounds
   * - ``eco-12``
     - dbf5539 to 0ea6a49
     - ECO, four tries, stopped
     -
     -
     -
     -
     - 23 shorts
     -
     - :doc:`rebuild`; shorts to the SRAM supply pins on Metal4 on three
       rerouted nets in every try; the stage is off since 0ea6a49
   * - ``signoff-5``
     - 0ea6a49
     - whole sign-off of ``drt-12``'s final database, ``--record``
     - -0.099
     - -0.181
     - -0.021 (fast)
     - 0
     - 170 (NW.b)
     - 1.186
     - :doc:`rebuild`; SIGNOFF FAIL on DRC (NWell gaps without fill in
       the channels) and a stale antenna row (the check passed); open
       slack, electrical, clocks
   * - ``views-eco3``
     - 773713f
     - ``make views`` and ``make views-compare`` on ``eco-3``
     -
     -
     -
     -
     -
     -
     - every slow Liberty arc within 0.5 ps of flat timing
       (``doc/integration.rst``)
   * - ``ci-018235d``
     - 018235d
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - failed: the floorplan check found logic in the channels of the
       placed database with two free sites beside each channel cell;
       fixed in dbf5539
   * - ``ci-dbf5539``
     - dbf5539
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 22.5 minutes
   * - ``late-12``
     - 0ea6a49
     - late change on ``drt-12``'s final database, to GDS
     - -0.098
     -
     - -0.021
     -
     - 0 router markers
     -
     - :doc:`rebuild`; 0.116% of standard cells changed, clock cells and
       flops identical, stream ports within the late budgets
   * - ``late-frozen``
     - 7054be6
     - ``signoff run signoff/mtd_top-late.toml --only lock,frozen,goals``
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; ``frozen`` passes, ``changed_cells_pct`` 0.124%;
       ``goals`` errs in a partial run (figures of left-out checks)
   * - ``own-12``
     - 0ea6a49
     - the project's own checks on ``drt-12``'s final database
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; scan shift and reset pass; clock report and
       floorplan check fail (rows in ``signoff/pending``)
   * - ``acs-12``
     - 0ea6a49
     - ACS setup slack on ``drt-12``'s final database, slow, from
       ``signoff-5``'s parasitics
     - +0.136 (engine 0), +0.747 (engine 1)
     -
     -
     -
     -
     -
     - :doc:`rebuild`; engine 1 has no ACS region
   * - ``ci-7054be6``
     - 7054be6
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 23 minutes
   * - ``drc-fill``
     - bc0f861
     - ``signoff run --only drc`` on ``drt-12`` refilled with the pin bands
       opened (fill and GDS redone in a copy)
     -
     -
     -
     -
     - 0
     -
     - :doc:`rebuild`; every rule passes; the check fails only on its
       pending row, since removed
   * - ``ci-e71780f``
     - e71780f
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 19.6 minutes
   * - ``mutants-tb``
     - 8fcb82d
     - ``signoff run --only mutants`` on the extended testbench
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; 29 of 30 caught, 19 of 20 in control
       (``u_output.prefer`` now caught)
   * - ``ci-6fd20e0``
     - 6fd20e0
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 24.8 minutes, beside an ECO run at 5 threads
   * - ``eco-13`` to ``eco-19t``
     - 6fd20e0 and earlier
     - ECO on ``drt-12``, nine tries, stopped or failed
     -
     -
     -
     -
     - 8 to 32 shorts
     -
     - :doc:`rebuild`; Metal4 shorts over the SRAMs on rerouted corridor and diode nets, a crash in antenna repair, ``RSZ-3006`` and ``DPL-0033`` along the way
   * - ``eco-20``
     - 6fd20e0
     - ECO on ``drt-12`` with the corridor nets held, to GDS
     - -0.008 (ECO's view)
     - -0.017
     - +0.021
     -
     - 0
     - 1.190
     - :doc:`rebuild`; 50 minutes at 5 threads, two antenna rounds
   * - ``signoff-6``
     - e977f97
     - whole sign-off of ``eco-20``'s final database, ``--record``
     - -0.008
     - -0.016
     - +0.014 (fast)
     - 0
     - 0
     - 1.190
     - :doc:`rebuild`; SIGNOFF FAIL on a stale clocks row (the check passes); open slack and electrical
   * - ``own-20``
     - e977f97
     - the project's own checks on ``eco-20``
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; scan shift, reset and TopMetal2 pass; clock report (stream flops) and floorplan check (2 diodes) fail
   * - ``late-13``
     - e977f97
     - late change on ``eco-20``'s final database, to GDS
     - -0.008
     -
     - +0.022
     -
     - 0 router markers
     -
     - :doc:`rebuild`; 0.110% of standard cells changed, clock cells and flops identical, stream ports within the late budgets
   * - ``views-20``
     - 6b438a9
     - ``make views`` and ``make views-compare`` on ``eco-20``
     -
     -
     -
     -
     -
     -
     - every slow Liberty arc within 0.5 ps of flat timing
       (``doc/integration.rst``); ``make test-views-compare`` fails on its
       spoiled view, as it must
   * - ``views-late-13``
     - 6b438a9
     - ``make views-late`` and ``make views-compare-late`` on ``late-13``
     -
     -
     -
     -
     -
     -
     - every slow Liberty arc within 2.0 ps of flat timing
       (``doc/integration.rst``)
   * - ``signoff-late-1``
     - 6b438a9
     - whole sign-off of ``late-13``'s final database, ``--record``
     - -0.008
     - -0.016
     - +0.014 (fast)
     - 0
     - 0
     - 1.192
     - :doc:`rebuild`; SIGNOFF FAIL on electrical (no row yet, the base's
       misses); open slack; ``frozen`` and ``changed_cells_pct`` (0.117%)
       pass
   * - ``ci-07d65e7``
     - 07d65e7
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 24.7 minutes, the mutant check taking 22
   * - ``own-late-13``
     - 6b438a9
     - the project's own checks on ``late-13`` (``make own-checks-late``)
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; scan shift, reset, TopMetal2 and the comparison
       pass; clock report (stream flops, 0.074 ns) and floorplan check
       (2 diodes) fail as on the base
   * - ``ci-299730d``
     - 299730d
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 26.6 minutes, the mutant check taking 23
   * - ``eco-21``
     - ef802a0
     - ECO on ``drt-12`` with buffers for SRAM pin groups, slow SRAM pins
       and a far scan branch, and stream leaves moved up; stopped after
       the ECO round
     - -0.114 (ECO's view)
     - -0.783
     - +0.010
     -
     - 20 shorts on Metal4
     -
     - :doc:`rebuild`; a design-repair buffer landed above a survivor bank
   * - ``eco-22``
     - 68a9662
     - as ``eco-21``, with the nets into SRAM pins out of design repair,
       to GDS
     - -0.089 (ECO's view, scan-enable pins only; data +0.01)
     - -0.586
     - +0.019
     -
     - 0
     - 1.189
     - :doc:`rebuild`; 31 minutes at 8 threads, one antenna round
   * - ``signoff-7``
     - 68a9662
     - whole sign-off of ``eco-22``'s final database, ``--record``
     - +0.008
     -
     - +0.011
     -
     - 0
     - 1.189
     - :doc:`rebuild`; SIGNOFF FAIL only on the stale pending rows of
       ``slack`` and ``electrical``, which are removed
   * - ``own-22``
     - 68a9662
     - the project's own checks on ``eco-22``
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; scan shift, reset, TopMetal2 and floorplan pass;
       clock report fails at slow in ``func`` on the SRAM lead (0.800 ns
       against the 0.8 edge)
   * - ``late-14``
     - 68a9662
     - ``make late-change`` on ``eco-22``
     - +0.008
     -
     - +0.019
     -
     - 0
     -
     - :doc:`rebuild`; 0.111% of standard cells changed, clock cells and
       flops identical, stream ports within the late budgets
   * - ``own-late-14``
     - 68a9662
     - the project's own checks on ``late-14`` but the clock report
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; scan shift, reset, TopMetal2, floorplan and the
       comparison pass
   * - ``signoff-8``
     - d98cb2e
     - whole sign-off of ``eco-22``'s final database, ``--record``
     - +0.008
     -
     - +0.011
     -
     - 0
     - 1.189
     - :doc:`rebuild`; SIGNOFF PASS, 29 checks
   * - ``signoff-late-2``
     - d98cb2e
     - whole sign-off of ``late-14``'s final database, ``--record``
     - +0.008
     -
     - +0.011
     -
     - 0
     -
     - :doc:`rebuild`; SIGNOFF PASS, 30 checks, 0.119% of cells changed
   * - ``own-late-14`` (clock report)
     - d98cb2e
     - the project's clock report on ``late-14`` from ``signoff-late-2``'s extraction
     -
     -
     -
     -
     -
     -
     - fails at slow in ``func`` on the SRAM lead (0.800 ns), as the base
   * - ``views-22``, ``views-late-14``
     - d98cb2e
     - ``make views views-compare`` on ``eco-22``, ``make views-late views-compare-late`` on ``late-14``
     -
     -
     -
     -
     -
     -
     - every slow Liberty arc within 0.5 ps (base) and 2.8 ps (late) of
       flat timing; ``make test-views-compare`` fails on its spoiled view
   * - ``release-8``, ``release-late-2``
     - 080bba6
     - ``signoff run --release`` on ``eco-22`` and ``late-14``
     - +0.008
     -
     - +0.011
     -
     - 0
     -
     - :doc:`rebuild`; SIGNOFF PASS on both (30 and 31 checks)
   * - ``ci-080bba6``
     - 080bba6
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 31.0 minutes, beside a sign-off run
   * - ``probe-20``
     - 2ecacc5
     - OpenROAD sessions outside the flow on ``eco-20``'s final database
       (``signoff-6``'s extraction) and ``drt-12``'s routed database (the
       ECO's extraction)
     -
     -
     -
     -
     -
     -
     - :doc:`rebuild`; causes of ``signoff-6``'s slew, fanout and
       capacitance misses and of the stream tap's miss; on ``drt-12`` the
       clock report reads the SRAM lead at 0.515 to 0.813 ns and the
       stream flops 0.034 to 0.064 ns after the mean
   * - (stopped) first sign-off of ``late-14``
     - 9a1c898
     - whole sign-off of ``late-14``, ``--record``
     -
     -
     -
     -
     -
     -
     - stopped unfinished after 27 minutes to drop stale rows; run again
       as ``signoff-late-2``
   * - ``ci-8b1272b``
     - 8b1272b
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 31.0 minutes with no other run, against the aim of 20
   * - ``ci-d779b17``
     - d779b17
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 31.3 minutes, beside the clock tree and global route of
       ``rel-1``
   * - ``rel-1``
     - d779b17
     - ``make signoff`` in a fresh clone: synthesis to the ECO's detailed
       route, stopped
     - -0.063 (ECO's view, routed)
     - -0.063
     - -0.231
     - 0
     - 34 router markers after the ECO
     -
     - :doc:`release`; global route -0.397 ns, hold +0.003 ns, no
       overflow; detailed route 46 minutes at 8 threads with no marker;
       the ECO left Metal4 shorts on three nets across SRAMs
   * - ``rel-2``
     - ca8c373
     - the same build from the ECO stage, no global-route capacity over
       the SRAMs
     -
     -
     -
     -
     - 34 router markers
     -
     - :doc:`release`; the route unchanged, pass for pass; stopped
   * - ``rel-3``
     - 6c877cd
     - the same build from the ECO stage, routing obstructions over the
       SRAMs
     -
     -
     -
     -
     - 36 router markers, 66 after the antenna round began
     -
     - :doc:`release`; the router crossed the obstructions too; stopped
   * - ``probe-21``
     - 6c877cd
     - the ECO of ``rel-3`` on a copy of ``rel-1``'s routed database, up to
       its incremental global route
     -
     -
     -
     -
     -
     -
     - :doc:`release`; 495 cells moved, 166 by more than 10 um, among them
       42 antenna diodes, eight of them out of their channel
   * - ``eco-23``
     - working tree of 6c877cd with the ECO of d779b17 and new cells
       placed first
     - ECO stage on a copy of ``rel-1``'s routed database, first detailed
       route
     -
     -
     -
     -
     - 10 router markers, all on ``net36541``
     -
     - :doc:`release`; 13 unchanged cells moved, 3 by more than 10 um;
       stopped in the antenna round
   * - ``probe-22``
     - 6c877cd
     - full global route of ``rel-1``'s routed database with the stray
       buffer moved, with and without its nets' wires
     -
     -
     -
     -
     -
     -
     - :doc:`release`; the global route keeps a wired net's old route
   * - ``eco-24``
     - 63fabed
     - ECO stage on a copy of ``rel-1``'s routed database
     - -0.063 (ECO's view, routed)
     - -0.063
     - -0.231
     -
     - 0 router markers after the first detailed route; 86 antenna nets
     -
     - :doc:`release`; new cells placed first, every touched net unwired
       before the global route; stopped by the diode repair (DPL-0036)
   * - ``eco-25``
     - a521b10
     - ECO stage on a copy of ``rel-1``'s routed database, round 1
     - -0.176 (ECO's view)
     - -1.350
     - +0.034
     -
     - 0 router markers, no antenna net left
     -
     - :doc:`release`; only the far-moved cells' nets unwired first; 202
       cells added, 4,445 nets rerouted; setup endpoints not read
   * - ``probe-23``
     - a521b10
     - OpenROAD timing of ``eco-25``'s round database at slow, flow SDC,
       the round's extraction
     - -0.18 (scan enable), -0.13 (data)
     -
     -
     -
     -
     -
     - :doc:`release`; the data miss is ``u_engine1.u_traceback.rfifo_entry[14]``
   * - ``ci-7a2ac42``
     - 7a2ac42
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 29.9 minutes with no other run, against the aim of 20
   * - ``so-eco25``
     - a521b10 (stage), 765bd81 (sign-off)
     - the rest of ``eco-25``'s stage to GDS, then ``signoff run --only
       timing`` on its final database
     - -0.130
     -
     - +0.034
     -
     -
     -
     - :doc:`release`; ``slack`` and ``electrical`` fail: the read-FIFO
       path, one SRAM pin slew (0.610 ns) and ``word[1]`` at 303 fF
   * - ``probe-24``
     - 42f9715
     - the ECO's old and new cell procs on edited copies of ``rel-1``'s
       routed database
     -
     -
     -
     -
     -
     -
     - :doc:`release`; equal results, and unequal with the new proc spoiled
   * - ``ci-42f9715``
     - 42f9715
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 30.2 minutes, beside the clock tree and global route of
       ``rel-4``
   * - ``eco-26``, ``eco-27``
     - 765bd81, 42f9715
     - ECO stage on copies of ``rel-1``'s routed database, stopped in
       round 1
     -
     -
     -
     -
     -
     -
     - :doc:`release`; ``eco-27``'s first round routed as ``eco-25``'s
   * - ``eco-28``
     - 0fdcc27
     - ECO stage, two rounds, on a copy of ``rel-1``'s routed database,
       to GDS
     - -0.189 (ECO's view, scan-enable pins only)
     - -1.311
     - +0.034
     -
     - 0 router markers, no antenna net left
     -
     - :doc:`release`; 89 minutes at 6 threads; 224 cells added over two
       rounds
   * - ``so-eco28``
     - c6c1a8c
     - ``signoff run --only timing`` on ``eco-28``'s final database
     - +0.063
     -
     - +0.034
     -
     -
     -
     - :doc:`release`; every timing check passes
   * - ``rel-4``
     - 765bd81 to detailed route, c6c1a8c from the ECO
     - ``make signoff`` in a fresh clone: both revisions to GDS, both
       sign-offs with ``--record`` and the project's own checks
     - +0.063
     - 0
     - +0.034
     - 0
     - 0
     - 1.189
     - :doc:`release`; release 1.0. Base SIGNOFF PASS (28 checks), late
       revision SIGNOFF FAIL on ``antenna`` alone (28 checks passing); the
       clock report fails on both
   * - ``lock-rel4``
     - 4dfaf73
     - ``signoff run --only lock`` on both configurations in the main
       checkout
     -
     -
     -
     -
     -
     -
     - :doc:`release`; passes for both
   * - ``views-rel4``, ``views-late-rel4``
     - c6c1a8c
     - ``make views views-compare test-views-compare`` and ``make
       views-late views-compare-late`` on ``rel-4``'s databases
     -
     -
     -
     -
     -
     -
     - :doc:`release`; slow Liberty arcs within 0.4 ps and 2.9 ps of flat
       timing
   * - ``ci-6e54728``
     - 6e54728
     - ``.ci/run`` on a clean clone with an empty HOME
     -
     -
     -
     -
     -
     -
     - passes in 28.4 minutes, beside the late change of ``late-15``
   * - ``late-15``
     - 8a23670
     - ``make late-change`` on ``rel-4``'s base database, in a clone of
       its own
     -
     -
     -
     -
     - 0 router markers, no antenna net after two diode rounds
     -
     - :doc:`release`; 7 nets over the rule after the first route,
       ``net35526`` among them; sign-off's ``antenna`` passes,
       ``routing`` not read
   * - ``probe-25``
     - 765bd81
     - OpenROAD timing of ``rel-1``'s routed database and ``eco-25``'s
       round database at slow, ``func.sdc``, each one's extraction
     - +0.263 and -0.130 (read-FIFO path)
     -
     -
     -
     -
     -
     - :doc:`release`; the path's net kept its wire and gained coupling
   * - ``probe-26``
     - c6c1a8c
     - clock arrival at each SRAM of ``rel-4``'s base at slow, sign-off's
       extraction
     -
     -
     -
     -
     -
     -
     - :doc:`release`; earliest engine 0's survivor bank 2 at 2.483 ns
   * - ``probe-27``
     - 74c0aff
     - OpenROAD sessions on ``rel-4``'s final database: SRAM clock
       arrival, chain and worst paths at slow and fast with sign-off's
       extraction, then the ECO's SRAM clock-lead step on the ECO's own
       extraction
     - read paths +1.036 or more at slow
     -
     - SRAM inputs +0.053 or more at fast; after the step down to -0.053
       at one SRAM
     -
     -
     -
     - :doc:`clock-lead`; four SRAMs over 0.70 ns of lead, 0.577 to
       0.614 ns after the step
   * - ``eco-29``
     - 74c0aff
     - ECO stage, fill, final report and GDS on a copy of ``rel-4``'s
       routed database, 6 threads, 97 minutes for the ECO
     - -0.171 (ECO's own view)
     - -1.184
     - +0.033
     -
     - no antenna net after each round
     - 1.190
     - :doc:`clock-lead`; six SRAM clocks get a delay stage, the stream
       leaves move one stage further up
   * - ``so-eco29``
     - 74c0aff
     - ``signoff run signoff/mtd_top.toml --record`` on ``eco-29``, 7 jobs,
       55 minutes
     - +0.067
     -
     - +0.033 (fast)
     - 0
     - 0
     - 1.190
     - :doc:`clock-lead`; SIGNOFF PASS, 29 checks passing
   * - ``own-eco29``
     - 74c0aff
     - ``make own-checks`` on ``eco-29``, from ``so-eco29``'s extraction
     -
     -
     -
     -
     -
     -
     - :doc:`clock-lead`; scan shift, reset, floorplan, TopMetal2 and the
       clock report pass (SRAM lead 0.401 to 0.655 ns at slow, stream
       flops 0.044 ns or more before the mean at every corner)
   * - ``ci-74c0aff``
     - 74c0aff
     - ``.ci/run`` on a clean clone with an empty HOME, beside the sign-off
       of ``rel-5`` and the late change of ``late-16``
     -
     -
     -
     -
     -
     -
     - passes in 29.8 minutes
   * - ``rel-5``
     - 04d7446
     - ``make signoff`` in a fresh clone with an empty ``build/``, 8
       threads, from synthesis to both revisions' sign-off and own checks
     - +0.063
     -
     - +0.034 (fast)
     - 0
     - 0
     - 1.189
     - :doc:`release`; routed, ECO and final databases byte for byte
       ``rel-4``'s; GDS after 2 h 56 min
   * - ``so-rel5``
     - 04d7446
     - the base's ``signoff run signoff/mtd_top.toml --record`` within
       ``rel-5``, 7 jobs, 62 minutes
     - +0.063
     -
     - +0.034 (fast)
     - 0
     - 0
     - 1.189
     - :doc:`release`; SIGNOFF PASS, 29 checks passing, ``lock`` among
       them
   * - ``own-rel5``
     - 04d7446
     - the base's ``make own-checks`` within ``rel-5``
     -
     -
     -
     -
     -
     -
     - :doc:`release`; scan shift, reset, floorplan and TopMetal2 pass;
       the clock report fails as on ``rel-4``
   * - ``late-16``
     - 74c0aff
     - ``make late-change`` on ``eco-29``'s final database, 4 threads
     -
     -
     -
     -
     - no antenna net after three diode rounds
     -
     - :doc:`clock-lead`; 71 added and 46 resized of 80,070 (0.146%),
       clock cells identical
   * - ``so-late16``
     - 74c0aff
     - ``signoff run signoff/mtd_top-late.toml --only timing,antenna`` on
       ``late-16``, 7 jobs, 7.5 minutes (the whole late sign-off, chained
       after the change, was stopped in its first minute)
     - +0.067
     -
     - +0.033 (fast)
     -
     - 0 antenna nets
     -
     - :doc:`clock-lead`; SIGNOFF PARTIAL, 9 checks passing, the others
       not run
   * - ``own-late16``
     - 74c0aff
     - the clock report on ``late-16`` from ``so-late16``'s extraction
     -
     -
     -
     -
     -
     -
     - :doc:`clock-lead`; passes at every corner of both modes
   * - ``so-late-rel5``
     - 04d7446
     - the late revision's ``signoff run signoff/mtd_top-late.toml
       --record`` within ``rel-5``, 7 jobs, 61 minutes
     - +0.063
     -
     - +0.034 (fast)
     - 0
     - 0
     - 1.191
     - :doc:`release`; SIGNOFF PASS, 30 checks passing, ``antenna``
       among them
   * - ``own-late-rel5``
     - 04d7446
     - the late revision's ``make own-checks-late`` within ``rel-5``
     -
     -
     -
     -
     -
     -
     - :doc:`release`; scan shift, reset, floorplan, TopMetal2 and the
       comparison pass; the clock report fails at every corner
   * - ``views-late-rel5``
     - 04d7446
     - ``make views-late views-compare-late`` on ``rel-5``'s late
       database, 3.7 minutes
     -
     -
     -
     -
     -
     -
     - every slow Liberty arc within 2.9 ps of flat timing
   * - ``ci-ce1643c``
     - ce1643c
     - ``.ci/run`` on a clean clone with an empty HOME, the machine to
       itself
     -
     -
     -
     -
     -
     -
     - passes in 30.6 minutes
   * - ``fn-a4996e2``
     - a4996e2
     - ``make check-function`` on a clean clone, beside ``rel-6``
     -
     -
     -
     -
     -
     -
     - :doc:`mutants-and-ci`; 5 checks pass in 5.5 minutes, bench and
       coverage in 175 s and mutants in 326 s
   * - ``ci-66a13c6``
     - 66a13c6
     - ``.ci/run`` on a clean clone with an empty HOME, beside ``rel-6``
     -
     -
     -
     -
     -
     -
     - passes in 26.5 minutes; the function checks end after about 9
       minutes, and the flow through global placement, 20 minutes from the
       start, is now the longest part
   * - ``rel-6``
     - 75fc142
     - ``make signoff`` in a fresh clone, 8 threads: flow to GDS in 3 h 17
       min, then both revisions' sign-off and own checks
     - +0.067
     -
     - +0.033
     - 0
     - 0
     - 1.190
     - :doc:`release`; routed database byte for byte ``rel-4``'s, ECO and
       final databases byte for byte ``eco-29``'s
   * - ``so-rel6``, ``own-rel6``
     - 75fc142
     - base sign-off with ``--record`` (7 jobs, 62 minutes) and ``make
       own-checks``
     - +0.067
     -
     - +0.033
     - 0
     - 0
     - 1.190
     - :doc:`release`; SIGNOFF PASS, 29 checks; every own check passes, the
       clock report at every corner
   * - ``so-late-rel6``, ``own-late-rel6``
     - 75fc142
     - late change (95 minutes, three antenna rounds), late sign-off with
       ``--record`` (7 jobs, 52 minutes) and ``make own-checks-late``
     - +0.067
     -
     - +0.033
     - 0
     - 0
     - 1.192
     - :doc:`release`; SIGNOFF PASS, 30 checks, ``changed_cells_pct``
       0.155; every own check passes
   * - ``views-rel6``, ``views-late-rel6``
     - 75fc142
     - ``make views views-compare`` and ``make views-late
       views-compare-late`` on ``rel-6``'s databases
     -
     -
     -
     -
     -
     -
     - every slow Liberty arc within 0.4 ps (base) and 2.2 ps (late) of
       flat timing
   * - ``release-rel6``, ``release-late-rel6``, ``release-late2-rel6``
     - 13e3901, 7cc5011
     - ``signoff run --release`` on ``rel-6``'s databases
     - +0.067
     -
     - +0.033
     -
     - 0
     -
     - :doc:`release`; base SIGNOFF PASS, 30 checks; late first failed
       ``record`` alone against release 1.1's record, then at 7cc5011
       SIGNOFF PASS, 31 checks
   * - ``ci-9d75de6``
     - 9d75de6
     - ``.ci/run`` on a clean clone with an empty HOME, the machine to
       itself
     -
     -
     -
     -
     -
     -
     - passes in 22.7 minutes; the function checks end after about 9
       minutes, the flow through global placement after 16.5, then the
       floorplan check, its bad-input test and the early run follow
   * - ``rel-7``
     - a39604e
     - ``make finish`` and ``make late-change`` in a fresh clone, 8 threads
       (the late change at 4), the machine to itself: GDS in 1 h 55 min,
       late change in 44 minutes
     -
     -
     -
     - 0
     - 0
     - 1.190
     - routed and final databases byte for byte ``rel-6``'s
   * - ``sdc-scan-en``
     - 50792b2
     - the shift constraints with ``scan_en`` free, in OpenROAD and
       ``signoff run --early`` on ``rel-7``'s ``4_cts.odb``
     -
     -
     -
     -
     -
     -
     - :doc:`scan-enable`; cross-clock pairs fail the 6 ns crossing bound
       without an exception, and ``constrained`` refuses a false path on them
   * - ``so-rel7``, ``own-rel7``
     - 50792b2
     - base sign-off with ``--record`` (7 jobs, 19 minutes) and ``make
       own-checks``
     - +0.067
     -
     - +0.033
     - 0
     - 0
     - 1.190
     - :doc:`scan-enable`; SIGNOFF FAIL, ``electrical`` alone: two
       ``scan_en`` buffers at 312.2 and 305.1 fF against 300 in shift;
       ``scan_en`` +20.865 ns; every own check passes
   * - ``so-late-rel7``, ``own-late-rel7``
     - 50792b2
     - late sign-off with ``--record`` (7 jobs, 20 minutes) and ``make
       own-checks-late``
     - +0.067
     -
     - +0.033
     - 0
     - 0
     - 1.192
     - :doc:`scan-enable`; SIGNOFF FAIL, ``electrical`` alone on the same two
       pins; ``changed_cells_pct`` 0.155; every own check passes
   * - ``ci-b3fef23``
     - b3fef23
     - ``.ci/run`` on a clean clone with an empty HOME, the machine to
       itself
     -
     -
     -
     -
     -
     -
     - passes in 12.3 minutes; the early run passes ``constrained``,
       ``sdc`` and ``exceptions`` with the new shift constraints
   * - ``so-pending``
     - 28e9405
     - ``signoff run --only electrical`` on ``rel-7``'s base with the new
       row in ``signoff/pending``
     -
     -
     -
     -
     -
     -
     - SIGNOFF PARTIAL with ``electrical`` open: the row matches the miss
   * - ``drive-rel7``
     - 545bed7
     - ``make drive`` on ``rel-7``'s final database (8 threads, 9 minutes)
     -
     -
     -
     - 0
     - 0
     -
     - :doc:`drive`; ``place40033`` and ``place40030`` to
       ``sg13g2_buf_2``, one moved 3.78 um, 3 nets rerouted, no antenna
       round; no pin over its capacitance limit after
   * - ``late-drive``
     - 545bed7
     - ``make late-change`` on the drive ECO's result (4 threads, 31
       minutes)
     -
     -
     -
     -
     - 0
     -
     - :doc:`drive`; 71 added and 46 resized of 80,070 (0.146%), two
       antenna rounds, 13 diodes; ``COMPARE PASS``
   * - ``so-drive``, ``own-drive``
     - 38c48e9
     - base sign-off with ``--record`` (7 jobs, 21 minutes) and ``make
       own-checks``
     - +0.067
     -
     - +0.033
     - 0
     - 0
     - 1.190
     - :doc:`drive`; SIGNOFF PASS, 30 checks; ``frozen`` passes against
       the flow's final database; worst shift capacitance 299.2 fF against
       300; every own check passes
   * - ``so-late-drive``, ``own-late-drive``
     - 38c48e9
     - late sign-off with ``--record`` (7 jobs, 20 minutes) and ``make
       own-checks-late``
     - +0.067
     -
     - +0.033
     - 0
     - 0
     - 1.192
     - :doc:`drive`; SIGNOFF PASS, 30 checks; ``changed_cells_pct`` 0.155
   * - ``se-drive``
     - 38c48e9
     - OpenSTA on ``so-drive``'s database, extraction and shift constraints,
       paths from ``scan_en``; the same on the flow's final database
     -
     -
     -
     -
     -
     -
     - :doc:`drive`; ``scan_en`` setup +21.12 ns at slow (was +20.87),
       hold +8.10 ns at fast on both
   * - ``views-drive``, ``views-late-drive``
     - 43a6f52
     - ``make views views-compare`` and ``make views-late
       views-compare-late`` on the drive ECO's result and the late change on
       it
     -
     -
     -
     -
     -
     -
     - :doc:`drive`; every slow Liberty arc within 0.4 ps (base) and 2.2 ps
       (late) of flat timing
   * - ``ci-02f927a``
     - 02f927a
     - ``.ci/run`` on a clean clone with an empty HOME, with the late
       revision's views built beside it
     -
     -
     -
     -
     -
     -
     - passes in 15.7 minutes; the early run passes with the ``[frozen]``
       section whose start database a clean clone does not have
   * - ``drive-check-bad``
     - 479b442
     - ``make test-drive-check`` on ``rel-7``'s final database
     -
     -
     -
     -
     -
     -
     - :doc:`drive`; the capacitance check lists the two ``scan_en``
       buffers, as it must
   * - ``drive-repeat``
     - 479b442
     - ``make drive`` again on ``rel-7``'s final database, into an empty
       work folder (8 threads)
     -
     -
     -
     - 0
     - 0
     -
     - :doc:`drive`; final database, DEF and netlist byte for byte those of
       ``drive-rel7`` (SHA-1 bdea0827)
   * - ``so-head``, ``so-late-head``
     - 05f8456
     - both sign-offs again with ``--record`` (7 jobs each, side by side)
     - +0.067
     -
     - +0.033
     - 0
     - 0
     - 1.190
     - :doc:`drive`; SIGNOFF PASS, 30 checks each; ``runs/signoff.csv``
       unchanged
   * - ``ci-85a19c6``
     - 85a19c6
     - ``.ci/run`` on a clean clone with an empty HOME, the machine to
       itself
     -
     -
     -
     -
     -
     -
     - passes in 11.5 minutes
   * - ``drive-0``
     - (uncommitted form of 545bed7)
     - ``make drive`` on ``rel-7``'s final database, first form
     -
     -
     -
     -
     -
     -
     - :doc:`drive`; failed: the capacitance check stopped on an unparsed
       report line (its arguments were passed wrongly), before any change
   * - ``early-frozen``
     - (uncommitted form of 545bed7)
     - ``signoff run --early`` on ``rel-7``'s placed database from a checkout
       without the flow's final database, with the new ``[frozen]`` section
     -
     -
     -
     -
     -
     -
     - :doc:`drive`; SIGNOFF PARTIAL, ``constrained``, ``sdc`` and
       ``exceptions`` pass: the section does not stop a run without its
       start database
   * - ``so-drive-0``
     - 545bed7
     - base sign-off with ``--record``, stopped after ``electrical``
     -
     -
     -
     -
     -
     -
     - :doc:`drive`; ``electrical`` failed only on the pending row, which
       matched nothing; 38c48e9 removes the row
   * - ``views-0``
     - 38c48e9
     - ``make views views-compare`` on the drive ECO's result
     -
     -
     -
     -
     -
     -
     - :doc:`drive`; failed at once: make looked for ``/6_final.odb``, since
       the drive folder was defined after the rules that name it; 43a6f52
       moves the definition
   * - ``picture-drive``
     - 43a6f52
     - ``make picture`` on both revisions' final databases
     -
     -
     -
     -
     -
     -
     - ``doc/images/layout.png`` and ``layout_late.png``
   * - ``ci-b8137d2``
     - b8137d2
     - ``.ci/run`` on a clean clone with an empty HOME, on a new machine,
       beside the synthesis and placement of ``rel-8``
     -
     -
     -
     -
     -
     -
     - passes in 10.6 minutes
   * - ``rel-8``
     - b8137d2
     - ``make signoff`` in a fresh clone on a new machine, 8 threads (the
       late change at 4), beside ``ci-b8137d2`` for 11 minutes: 2 h 43 min
       in all, GDS after 1 h 46 min, drive ECO 7 min, late change 26 min,
       sign-offs 17 min each
     -
     -
     -
     - 0
     - 0
     - 1.190
     - :doc:`drive`; every final database byte for byte as before
       (96764a33, bdea0827, 18236cea); SIGNOFF PASS on both revisions,
       ``runs/signoff.csv`` unchanged
