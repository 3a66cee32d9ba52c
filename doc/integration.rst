Integration notes
=================

``mtd_top`` is delivered as one hard block with its GDS, LEF, Liberty views at
the slow, typical and fast corners, the routed netlist, SPEF and the SDC of
each mode. This page lists what the chip top level must provide.

Clocks and resets
-----------------

``clk`` (144 MHz) and ``reg_clk`` (50 MHz) are asynchronous and both enter on
the west edge. Both must run while either reset is asserted, because each
reset is synchronized on its own clock. The minimum reset lengths are in
:doc:`interface`, section Resets. The block adds no clock of its own and has
no generated clock.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on vertical TopMetal1 straps,
which are its supply pins. TopMetal2 is left free for the chip. We assume that
the chip's TopMetal2 straps cross the block at a pitch of 200 um and connect to
every TopMetal1 strap they cross, and sign-off feeds the grid at those
crossings, which ``flow/scripts/power_sources.tcl`` writes into
``signoff/mtd_top.sources.toml`` (one point every 200 um along each strap). A coarser feed pitch raises the static drop. The limit is 2.5% of
the supply on each rail; the drop at this pitch has not been measured yet.

Pins
----

The sample stream and the decided-bit stream leave on the north edge in the
order of ``flow/pins/north.order``, which follows the buffer manager's pin
order. The register port, clocks, resets and test ports leave on the west
edge in the order of ``flow/pins/west.order``. The port budgets assume the
drivers and loads of the specification's limits (``sg13g2_buf_4`` and 20 fF).

Test
----

Scan uses eight chains, ``scan_in[c]`` to ``scan_out[c]``. In shift mode both
clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are 1 and the resets are
driven by the tester directly. Chain 7 holds the ``reg_clk`` flops only.
