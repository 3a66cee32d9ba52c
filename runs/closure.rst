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
