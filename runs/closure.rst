Closure: correlation, the make-signoff database, and the channel rule
=====================================================================

``signoff-4``: the whole sign-off on the ``eco-3`` database
-----------------------------------------------------------

Command: ``signoff run signoff/mtd_top.toml --record -j 10`` at commit
ee6d951, on the final database of ``eco-3``, which is what ``make signoff``
builds from the flow of commits 4eae360 to 581f13d. It ended in about 48
minutes with::

    SIGNOFF OPEN mtd_top (not signed off): 25 passed; open: antenna, slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults,
    record

The ``lock`` check includes the outline goal (``die_area_um2``), which
passes at 4,764,095 um2. DRC (without the kit's extra rule sets), LVS,
routing, equivalence, IR drop and the bench all pass. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - ``slack``
     - setup -0.760 ns at slow in ``func``, 81 endpoints, TNS -29.45 ns;
       hold met at every corner (+0.026 ns at fast)
     - traceback read FIFO logic in one survivor channel with its loads in
       the next
   * - ``electrical``
     - 39 slew misses (4.199 ns against 2.507), 3 capacitance misses, one
       address pin at 0.542 ns against 0.476 (typical), 5 scan ports
       without a buffer
     - the same cross-channel nets; the scan ports, see below
   * - ``clocks``
     - clock slew 309 ps against 150 at 22 capture-flop clock pins
     - leaf nets of the capture clocks spread along the channels
   * - ``antenna``
     - 2 nets, ratios 242 and 264 against 200
     - a capture clock leaf on Metal2, and the scan enable of a capture
       clock gate on Metal3

The figures equal the timing-only run ``signoff-eco3`` on the same
database. ``runs/signoff.csv`` holds this run's figures.

The scan ports without a buffer were traced on this database.
``scan_out[0]`` sits on the functional net of its chain's last flop, which
also drives five gates, and ``scan_out[7]`` shares a ``reg_rdata`` flop's
net. ``scan_in[6]`` reaches its first flop's ``SCD`` with only an antenna
diode on the net. Placement buffers the ports before the chains are
stitched, when the scan inputs have no load and the scan outputs are tied,
so no port buffer is made for them. The other ports passed only where a
repair buffer happened to land on the net. Since this run the stitching
script puts a buffer of its own between each unbuffered scan port and its
chain.

``corr-1``: the flow's final timing against sign-off's
------------------------------------------------------

The ECO stage read setup -0.137 ns on ``eco-3``'s database in its own
view, and sign-off -0.760 ns. To find the gap, the same database was timed
by ``flow/scripts/correlate.tcl`` (one corner a session, the sign-off
constraints, propagated clocks) from four sets of parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, fast (ns)
   * - the flow's extraction, one nominal file for both corners (as the
       ECO read it)
     - -0.137
     - -1.623
     - +0.039
   * - the same, with the kit's via resistance set first
     - -0.137
     - -1.623
     -
   * - nominal, capacitance times 1.12 at slow and 0.88 at fast
     - -0.760
     - -29.453
     - +0.026
   * - sign-off's own files (``signoff-eco3``)
     - -0.760
     - -29.453
     - +0.026

Sign-off reads the slow corner at max RC and the fast corner at min RC. On
this kit its SPEF files carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``
over the same extraction. The flow had timed both corners from the nominal
file, so the whole 0.62 ns gap is the 12% of wire capacitance on the long
channel nets, where weak drivers meet several hundred femtofarads. Via
resistance plays no part: ``extract_parasitics`` wrote the same file with
the database's 2 ohm vias as with the kit's 20 ohm.

The fix (commit dcbdde4) extracts once in the ECO and writes one SPEF a
corner with the scale in its capacitance unit (``RC_CORNER_SCALES``), which
the ECO reads with ``read_spef -corner``. The scaled files reproduce
sign-off's figures to the picosecond, on setup and hold. Every stage's
estimates now scale the platform's wire capacitance the same way
(``flow/scripts/load_timing.tcl``). On ``eco-3``'s tree database with
placement parasitics this moves setup from -0.115 to -0.373 ns, so the
flow repairs against the figure that sign-off will read.

``place-8a`` to ``place-8d``: the channel rule at placement
-----------------------------------------------------------

The SRAM channels used to be capped at 25% density by partial blockages,
and the placer filled them with the traceback's read FIFO and the reversal
logic, whose loads then sat in the next channel. The rule now is that a
channel holds only the cells of its macros' pins
(``doc/specification.rst``, Floorplan). Before global placement,
``flow/scripts/channel_cells.tcl`` puts each read port's capture flop in
the two rows under its pin and the tie cells of the macro and of those
flops in the two rows behind them (896 flops and 3,420 ties), blocks the
channel's middle and the gaps between those cells, and gives each channel
its own buffer on the survivor banks' shared write data and mask (144
buffers). The gaps open before the clock tree (``channel_open.tcl``).

Each attempt was run through placement on the same synthesized netlist
and judged there:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``place-8a``
     - bands opened before detailed placement
     - the floorplan check found 595 cells of logic in the channels,
       legalized there from the crowded channel mouths
   * - ``place-8b``
     - bands kept blocked until the tree
     - 321 cells that global placement had left inside the blocked
       channels found no legal place within the default reach of 240 um
       (DPL-0036)
   * - ``place-8c``
     - those cells moved to the channel mouth after global placement
     - 192 repair buffers, placed by the resizer on the capture flops' long
       nets inside the channels, failed the same way
   * - ``place-8d``
     - the move repeated ahead of detailed placement, for every cell in a
       blockage or macro; the channel blockages made after the rows next
       to the macros are cut
     - a capture flop that repair had resized overlapped the gap blockage
       beside it (DPL-0004); the gaps are now blocked anew ahead of
       detailed placement
   * - ``place-9``
     - all of the above, on the netlist with the resized traceback FIFOs
     - placed and legal; the floorplan check found two scan nets from one
       channel's flops to another's, which the stitching now avoids, and
       passed once the check took a net driven from the core (the scan
       enable) as allowed in several channels

``place-9`` at commit 3ddbf5e, on the RTL of commit 4303e82 (synthesized
cells 0.824 mm2): the outline is the frozen one (the synthesized area alone
would have given a core of 2703.84 x 1693.44 um), 4,316 channel cells and
136 channel buffers, 617 cells taken out of blockages after global
placement. After placement repair the worst setup slack is -0.092 ns (TNS
-0.213 ns) with scaled placement parasitics and ideal clocks. On the
scan-stitched database the floorplan check passes, and its bad-input test
fails on the gate moved beside a capture flop as it should.

``cts-9`` and ``cts-9b``: the clock tree on ``place-9``
-------------------------------------------------------

Run ``cts-9`` kept the tree builder's own choice, ``sg13g2_buf_16`` for
every buffer, and ``cts-9b`` gave it ``sg13g2_buf_4`` for the leaves and
``sg13g2_buf_4``, ``_8`` and ``_16`` for the rest. Both inserted their
SRAM clock taps (SRAM pins 0.5 ns ahead of the register mean) and repaired
to a setup WNS of -0.002 ns with one endpoint, and hold to +0.05 ns, from
placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree cells
     - Clock tree area (um2)
     - Hold cells
     - Clock pins over 150 ps (typical)
   * - ``cts-9``
     - 2,912
     - 110,836
     - 524
     - 19
   * - ``cts-9b``
     - 2,925
     - 85,103
     - 501
     - 18

No capture flop in a channel is over the clock slew limit any more, where
run ``signoff-4`` had 22. The pins over 150 ps are the 12 SRAM clock pins,
whose clock the channel buffers of ``place-9`` had wrongly split per
channel (fixed since: the SRAM clocks are left to the tree), and six
``reg_clk`` flops of the register bridge on a leaf net 664 um wide. The
leaves now take ``sg13g2_buf_4`` and clusters are held to 200 um.

``late-est`` and ``late-5``: the late change on ``eco-3``
---------------------------------------------------------

The late change moves the decided-bit stream to the east edge at engine
1's corridor (y 973.6 to 1013.6 um), in the order of
``flow/pins/east.order``, with the post-change budgets of 3.5 ns on the
sample stream and 3.8 ns on the decided-bit stream. Its script and checks
were written against the routed base that existed, ``eco-3``, and must be
run again on the new base.

Estimate (``late-est``), on a copy of ``eco-3``'s tree database with the
pins moved, placement parasitics scaled by corner, and one
``sg13g2_buf_8`` repeater a port at the corridor's west end. The route from
the output register near the north edge to the east pins is 1,678 to
1,966 um, of which about 855 um runs through the corridor, where no cell
may stand.

.. list-table::
   :header-rows: 1

   * - Ports
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
   * - ``m_axis`` outputs
     - 0.919
     - 1.090
     - 2.065
     - 0.472
   * - ``m_axis_tready``
     - 0.192
     - 1.245
     - 1.703
     - 0.539

The margin is 0.19 ns on ``m_axis_tready``, whose capture flops are
clocked about 0.36 ns before the mean, so no flop of the base was moved.

The change as a script (``late-5``, ``make late-change`` with
``LATE_BASE_DB`` set to ``eco-3``'s final database): 42 cells added, 46
resized, none moved, of 90,126 standard cells (0.098%); 287 nets touched,
221 rerouted, no router marker and no antenna violation on the rerouted
nets. Timed afterwards one corner a session from the scaled extraction,
the ``m_axis`` outputs have 1.214 ns of setup slack at slow and 0.301 ns of
hold at fast, and ``m_axis_tready`` 0.406 ns and 0.439 ns. The rest of the
design keeps the base's own setup miss of -0.760 ns. The comparison script
finds all 3,783 clock cells and 9,511 registers identical, and its
bad-input test fails on a flop moved by one site. ``signoff run
signoff/mtd_top-late.toml`` passed ``lock`` and, on ``late-5``,
``frozen`` (4 of 4 items). The whole sign-off, equivalence and the
project's own checks have not been run on the late revision.

``grt-9b``, ``grt-9c`` and ``place-10`` to ``grt-10``: global routing with the channel rule
-------------------------------------------------------------------------------------------

Global routing of ``cts-9b`` ran twice, with the layer adjustments of the
earlier passes (``grt-9b``: 0.2 on Metal2 and Metal3, 0.1 above) and with
those that the sign-off command's closing notes give for this kit
(``grt-9c``: 0.65, 0.5 and 0.15). Both left no overflow:

.. list-table::
   :header-rows: 1

   * - Run
     - Capacity (tracks)
     - Usage
     - Metal2, Metal3 usage
     - Wire length (um)
     - Setup WNS before and after repair (ns)
   * - ``grt-9b``
     - 3,367,020
     - 19.2%
     -
     - 5,994,655
     - -1.253, not finished
   * - ``grt-9c``
     - 2,495,728
     - 26.0%
     - 45.3%, 47.2%
     - 6,068,959
     - -1.163, -0.150 (10 endpoints, hold +0.019)

The flow now uses the second set. ``place-10``, ``cts-10`` and ``grt-10``
are the whole flow to global routing on the netlist of commit 4303e82 with
the channel fixes of commit 0985a34, the leaf buffers of ``sg13g2_buf_4``
and 200 um clusters (6 threads, beside other runs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ns)
     - Note
   * - floorplan
     - 2 min 40 s
     -
     - 4,316 channel cells, 136 channel buffers
   * - global placement
     - 8 min 21 s
     -
     -
   * - resizing and detailed placement
     - 7 min 2 s
     - -0.058
     - ideal clocks, placement parasitics; the floorplan check passes
   * - clock tree
     - 5 min 47 s
     - -0.063, 2 endpoints
     - hold +0.050; 2,210 tree cells, 75,521 um2, against 144,947 in
       ``eco-3``
   * - global route
     - 22 min 32 s
     - -0.859 before repair, -0.415 after (23 endpoints, TNS -5.0)
     - no overflow, 6,067,065 um; hold +0.050

On the tree database, timed one corner a session with the sign-off
constraints and placement parasitics, setup has +0.101 ns of slack at slow
and hold -0.002 ns, before the global route. At typical only six
``reg_clk`` flops of the register bridge are over the clock slew limit
(233 ps): a leaf buffer stood 640 um from the six flops it alone drives.
The clock split after the tree now moves such a buffer to its sinks. On
``cts-10``'s database it moved 80 leaf buffers, after which no clock pin was
over 150 ps at typical and hold read -0.028 ns before the stage's hold
repair; that change has not yet been through a flow run.

Global routing reads setup about 0.8 ns worse than the tree stage on the
same placement. Run ``corr-1`` showed that the routed and extracted figure
is what sign-off reads, so the next run must take ``grt-10``'s placement
through detailed routing and extraction to learn how far the global-route
view is from it.

``area-eco3``: where the area went
----------------------------------

``make area-report`` on the databases of ``eco-3`` (RTL of 63484b2). The
synthesized cells take 963,196 um2 once the synthesis buffers that the
floorplan removes are left out; the routed design takes 1,458,043 um2
(+51%).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells (final)
     - Area (um2, final)
     - Growth from synthesis (um2)
   * - clock tree
     - 3,666
     - 144,947
     - +144,947
   * - scan flops (for plain flops)
     - 9,511
     - 604,066
     - +138,134
   * - design-rule buffers
     - 11,265
     - 106,805
     - +106,805
   * - tie cells
     - 11,245
     - 81,612
     - +81,597
   * - hold cells
     - 833
     - 13,632
     - +13,632
   * - setup buffers and resizing
     - 920
     - 9,749
     - +7,227
   * - antenna diodes and port buffers
     - 411
     - 2,506
     - +2,506

The clock tree was the largest growth: the tree builder used
``sg13g2_buf_16`` for all 3,019 of its buffers, with about five sinks a
leaf. With ``sg13g2_buf_4`` leaves the tree of ``cts-10`` takes 75,521
um2. Every flop of the library has a reset pin, so the 8,708 flops without
a reset get one tie cell each; scan adds 14.5 um2 a flop. Of the
design-rule buffers, 55% repair fanout (``scan_en`` alone takes 1,661 for
9,619 pins). The final database holds 833 hold cells (13,632 um2).

After the tree and global route of ``grt-10`` the floorplan check found a
tie, a gate and a buffer of another clock in the opened channel rows. The
tree stage now ends with ``flow/scripts/channel_close.tcl``, which takes
such cells out past the mouth and blocks the gaps between the channel cells
again. Blocked right up to the cells, the gaps left legalization no room to
place a capture flop that an antenna diode abutted (DPL-0036), so one site
is left free beside each cell. Applied to ``grt-10``'s database, it moved
the three cells, legalization passed and the floorplan check passed.

``drt-10``: detailed routing of ``grt-10``
------------------------------------------

The global route of ``grt-10`` was taken through the flow's detailed
routing (``make steps STEPS=do-5_2_route``, 10 threads, beside a CI run).
It took 41 minutes 42 seconds, against 2 hours 4 minutes in ``drt-3``: the
router reached 0 violations in 13 passes (18,326 after the first), the
antenna check then found 2 nets, and one round of diodes and rerouting
cleared them (``ANT-0002 Found 0 net violations``), where ``drt-3`` had
run five rounds and kept two nets.

The routed database, extracted as the ECO stage now does it and timed one
corner a session with the sign-off constraints (``correlate.tcl``), before
any ECO:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Worst endpoints
   * - slow
     - -0.239
     - -0.487
     - -0.096
     - setup: ``u_engine0.u_traceback.rfifo_entry[12]`` and ``[13]``, a
       sample stage clock gate; hold: a sample SRAM's ``A_DIN[4]``
   * - typical
     - +2.516
     - 0
     - -0.032
     - clock slew 165 ps at a sample SRAM's clock pin, 8 pins over 150 ps
   * - fast
     - +3.036
     - 0
     - -0.018
     -

Three endpoints miss setup, against 81 in ``signoff-4`` (TNS -29.45 ns),
and global routing read -0.415 ns after its repair, 0.18 ns pessimistic.
The misses are for the ECO stage to mend, which now reads the same
parasitics as sign-off. The ECO, fill, the final report and the whole
sign-off have not been run on this database.

The netlist written from ``drt-10``'s database did not load in Icarus,
because each channel buffer and its output net had the same name
(``channel_split_99`` declared twice). The nets are now named
``channel_split_N_net``. With the instances renamed in a copy of that
netlist, the scan shift check passed: 7,411 flops shifted through all 8
chains, so the stitching that keeps each channel's flops in one loop and
the buffers at the scan ports work in simulation.

``ci-c7d3fd6`` and ``ci-782e47c``: CI with the checks and the flow side by side
-------------------------------------------------------------------------------

The first try ran ``make -j2 test flow-ci-early``. The flow's own makefile
inherited the job server and failed at once::

    make[2]: *** No rule to make target '.../2_1_floorplan.sdc', needed by
    '.../2_floorplan.sdc'.  Stop.

With the flow's makefile held to ``-j1`` the second try no longer failed,
but the unit tests and the function checks took both job slots and the flow
waited for them, so it was stopped. ``make ci`` now starts the checks and
the flow as two makes side by side (d8c15ef), and passed in 26, 24 and 23
minutes at d8c15ef, 981b3b6 and 32d3b2a.
