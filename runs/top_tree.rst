Top clock tree: a trunk of its own
==================================

Runs of ``flow/top_cts.tcl`` on the top placed on the routed slice of 00:30 and its views (second checkout, six
threads, 2026-12-24 UTC). The top has not been placed and built on the signed-off slice's views yet, so every
figure here is from the slice before the merge pipeline revision, and none is a sign-off figure.

Before
------

The first tree (01:10 ``make top-cts``, record ``top_backend_first.rst``) balanced the slices and the top's clock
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

At FF the slices' pins plus their view latency land within -8 to +76 ps of the flops' mean, and at SS 14 to
113 ps ahead of it, since the trunk's wire scales differently from the views' latency between corners. That
difference, and the north row's longer branch, are what the 13,982 hold buffers pay for.

The worst setup path of the 08:54 tree is a scan lockup latch into a slice's scan input (``scan_lockup_0_top``
to ``u_slice0``, -238.6 ps at SS in the flow's SDC, which leaves ``scan_en`` free); the next is the same for
``u_slice4`` (-209.8 ps). The route stage has not run on this tree.

Not done
--------

The tree has not been built on the signed-off slice's views, the route, detailed route, final and GDS stages
(``make top-route top-detail top-final top-gds``) have not run on it, and the hold-buffer count has not been
broken down by endpoint class.
