Top clock tree: a trunk of its own
==================================

Runs of ``flow/top_cts.tcl`` (2026-12-24 UTC). The runs up to 08:54 used the top placed on the routed slice of
00:30 and its views (second checkout, six threads), before the merge pipeline revision. The run of 14:46 is the
first on the signed-off slice's views (``make top-cts``, eight threads, top placed at 14:15 from the same scripts).
None of these is a sign-off figure.

Before
------

The first tree (01:10 ``make top-cts``, record *Top back end, first scan, clock tree and global route*, section Clock tree) balanced the slices and the top's clock
gates as macros. It spread the top's flops over 1,425 to 2,285 ps at SS behind 188 delay buffers, and its hold
repair did not converge.

Trunk
-----

The stage now builds the tree that the plan describes: from the clock mux a trunk of placed buffers along the
strip to one tap per column; each tap feeds the column's strip flops, the south slice's ``clk`` pin, and up the
channel the north slice's pin and the column registers in the middle channel. The slices' pins are tapped ahead
of the flops by the insertion delay that each slice's view gives (174.7 ps at FF, 271.9 ps at SS at the
boundary), and the stock builder makes only the leaves below the taps (``clock_tree_synthesis -clk_nets``).

.. list-table::
   :header-rows: 1

   * - run
     - spread of the top's flops, SS / FF (ps)
     - hold repair
     - setup WNS / TNS at SS (ps)
     - hold WNS FF / SS (ps)
   * - 01:10, stock builder, slices as macros
     - 1,425 to 2,285 (860) / –
     - did not converge
     - –
     - –
   * - 06:51, trunk
     - 268.1 / 157.7
     - stopped at the buffer limit (RSZ-0060, 8,492 buffers; 6,093 endpoints, worst -259.7 ps)
     - –
     - –
   * - 08:54, trunk
     - 255.4 / 165.0
     - 13,982 hold buffers, converged
     - -238.6 / -6,972.0
     - +12.8 / +15.1
   * - 14:46, trunk, signed-off slice views
     - 322.4 / 215.8
     - 12,445 hold buffers, converged
     - -208.6 / -3,056.9
     - +12.7 / +13.4

At FF the slices' pins plus their view latency land within -8 to +76 ps of the flops' mean, and at SS 14 to
113 ps ahead of it, since the trunk's wire scales differently from the views' latency between corners. That
difference, and the north row's longer branch, are what the 13,982 hold buffers pay for.

The worst setup path of the 08:54 tree is a scan lockup latch into a slice's scan input (``scan_lockup_0_top``
to ``u_slice0``, -238.6 ps at SS in the flow's SDC, which leaves ``scan_en`` free); the next is the same for
``u_slice4`` (-209.8 ps). The slice's view keeps a setup arc on each ``scan_in`` port, but inside the slice that
port reaches only SI pins of scan flops selected by ``scan_en``, so no clk path ends there. Both top SDCs now cut
the clk paths into those pins, and ``make check-scan-in-path`` proves the structure on the slice's final netlist
(it fails when the select of one of those flops is moved to another net).

On the signed-off slice's views (14:46) the slices' pins plus their boundary latency come -64.6 to +69.4 ps from
the flops' mean at SS and +28.3 to +114.3 ps at FF; the middle channel's registers are 63 to 124 ps after the mean
at SS. The balance loop still ends at its limit of twelve passes with leaf roots moving one stage back and forth.
After repair, 125 endpoints miss setup at SS (placement estimates, read at 15:02 on the saved database):

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
   * - ``u_ingress.input_packet`` (from ``ing_data``)
     - 48
     - -208.6
   * - ``u_reducer.g_join``
     - 66
     - -52.1
   * - ``u_distributor.g_credit``
     - 10
     - -51.8
   * - ``u_column3.dist_data``
     - 1
     - -43.7

The ingress misses are the tree stage's own hold buffers: ``ing_data[157]`` passes nine of them and then has
+134.0 ps of hold at FF and +322.6 ps at SS on the saved database. Why the stage's hold repair saw a miss there
has not been found. The route stage removes the buffers between each input port and its first register (1,799 of
them in the 15:05 ``make top-route``) and repairs hold again on global-route parasitics.

Hold buffers by endpoint
------------------------

Each of the 12,445 hold buffers of the 14:46 tree was followed through buffers to the first pin it feeds (17:15,
a one-off reading of the saved database). None feeds a slice; 9,782 end on a top register's D pin and 2,663 on an
SI pin. The largest groups:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold buffers
   * - ``u_reducer.g_join`` D
     - 5,344
   * - ``u_ingress.input_packet`` D (taken off by the route stage)
     - 1,796
   * - ``u_reducer.g_join`` SI
     - 446
   * - ``u_distributor.check_data`` D
     - 326
   * - ``u_ingress.g_place`` D and SI
     - 306 and 243
   * - ``u_column0.dist_data`` D
     - 226

The reducer's join stages are register to register inside the strip, so their hold buffers pay for the spread of
the strip's own leaves (123 ps at FF inside column 1's strip registers), not for the slices' boundary.

Join places and the second trunk
--------------------------------

Read on the 14:46 tree before its repair (``cts_tree.odb``, 18:15), 1,862 of the 3,104 join-place D pins missed
hold at FF, down to -271.5 ps. The worst were place to place inside one slice's buffer (place 1 to 0: 421 pins, worst
-271.5 ps), whose places' clock gates had landed on the leaves of two columns, each balanced to its own slices. The
rest had 0 to +15 ps before repair and took buffers for the 15 ps margin alone.

Three changes were tried, each on its own copy of a placed database, with the trees repaired as in the stage:

.. list-table::
   :header-rows: 1

   * - run (UTC, end, threads)
     - placement
     - leaves
     - flops spread SS / FF (ps)
     - hold cells added
     - setup WNS / TNS at SS (ps)
     - hold WNS SS / FF (ps)
   * - 14:46 ``make top-cts`` (8)
     - 14:15
     - by location
     - 322.4 / 215.8
     - 12,445
     - -208.6 / -3,056.9
     - +13.4 / +12.7
   * - 18:40 (8)
     - 14:15
     - the strip's units on leaves of their own, delay cells for hold
     - 432.4 / 265.8
     - 7,806
     - -97.5 / -7,884.2
     - +15.4 / +12.9
   * - 19:17 ``make top-cts`` of e552bfc (8)
     - seeded
     - units on their own leaves, delay cells
     - –
     - 6,683, not converged
     - -133.4 / -7,208.1
     - -35.8 / -40.1
   * - 19:47 (4)
     - seeded
     - as 19:17, six buffers before each slice pin
     - 271.8 / 180.7
     - 6,453, not converged
     - -127.5 / -5,141.5
     - +15.0 / -44.1
   * - 19:46 (4)
     - seeded
     - by location, best pass kept, delay cells
     - 192.3 / 133.5
     - 5,809, converged
     - -78.9 / -1,008.0
     - +9.7 / +10.9
   * - 19:58 ``make top-cts`` of 3988338 (8)
     - seeded
     - as 19:46 (the stage as it stands)
     - 192.3 / 133.5
     - 5,809, converged
     - -78.9 / -1,008.0
     - +9.7 / +10.9

The units' own leaves could not bring the reducer early enough. Its leaves ended at the first stages of their chain
and still came 117 ps after the slices' mean at SS, because their long wires slow less from FF to SS than the
chains' cells. The stage keeps leaves by location. Two things made the difference there: the balance loop now keeps
the taps of its best pass, since a move changes its stage's load and the passes swing about the balance (the 14:46
run ended on its twelfth pass, not its best), and hold repair may use the kit's delay cells HB1xp67 to HB4xp67, one
of which replaces several buffers. The port leaves aim at the mean of the slices' targets rather than at the
registers' own mean, which moved with every pass.

In the last two runs, which agree to the tenth of a picosecond, the worst setup paths are the credit returns from column 3 to the distributor's counters (-78.9 ps),
which the seeded slot table pulled west with the distributor, and one column 3 register into slice 7 (-77.1 ps).
The route stage repairs setup again on global routes.

Not done
--------

The balance still leaves leaves 50 to 100 ps apart between SS and FF, for the reason above: no tap meets both
corners where a leaf's delay is mostly wire.
