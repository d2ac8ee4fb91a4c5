.. ==========================================================================
.. 08_eco.rst -- ECO on the routed third pass
.. ==========================================================================

=====================================
Run 08: ECO on the Routed Third Pass
=====================================

The ECO stage (flow/scripts/eco.tcl) runs on the routed, antenna-checked
database of run 07 in three sessions: extraction, func and shift. Run 05
had extracted, repaired and routed in one session, and its detailed
routing started over on every net (631,223 violations). Extraction
rewrites every wire of the database in memory, and a detailed route
after it in the same session breaks the block, so each session now
reads the extraction of the saved database that came before it and
extracts again only after saving its own. The nets whose pins changed
lose their wires and are routed globally around all the others, with
``grt::add_net_to_route`` and ``global_route -allow_congestion``. The
detailed router then routes the nets without wires, and keeps the wires
of the rest unless it must move them to clear a violation. A router
stop on a pin without access point (DRT-1231) costs that pin's net its
wires, and the router runs again.

First trial
-----------

The first trial ran with the constraints read before the parasitics. Its
func session read the block as the flow's final report did, setup at
-5.2 ps and hold at -5.0 ps, so it saw neither the 64 setup misses of
sign-off nor the right hold. It found 4 slew misses and 145 hold
endpoints, changed 201 cells and took the wires of 419 nets. Its
detailed routing ran 12 minutes an iteration over the whole die on 8
threads, at 765 violations after the first iteration and 675 after the
second, and it was stopped for time.

Second trial
------------

With the parasitics read first (commit 195e6cc), the func session on the
same database read what sign-off read::

   func   before  ss  setup wns    -11.0 tns     -246.8  hold wns     17.9 tns        0.0
   func   before  ff  setup wns    164.4 tns        0.0  hold wns     -0.3 tns       -0.5
   func   before  slew 1  capacitance 0

and repaired it::

   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO RSZ-0094] Found 396 endpoints with setup violations.
       final |  0 | 48 | 0 | 1 | 3 | +0.0% | 12.033 | ... | 0 | g_channel\[1\].u_composer.residual\[15\]
   [INFO RSZ-0051] Resized 48 instances: 6 up, 0 up match, 0 down, 42 VT
   [INFO RSZ-0046] Found 62 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 65 hold buffers.
   [INFO FLW-0022] 117 cells changed, 258 nets lose their wires.

The 396 endpoints are those within the 5 ps margin. Setup reached
+12.0 ps at SS by 48 resizes, 42 of them to SLVT, one clone and three pin
swaps, and hold by 65 buffers.

Detailed routing of the 258 nets ran over the whole die on 12 threads,
about ten minutes an iteration, and did not converge::

   [INFO DRT-0199]   Number of violations = 1017.
   [INFO DRT-0199]   Number of violations = 582.
   [INFO DRT-0199]   Number of violations = 1607.
   [INFO DRT-0199]   Number of violations = 1165.
   [INFO DRT-0199]   Number of violations = 2180.

It was stopped after the fifth iteration, so neither the count of nets
that kept their wires nor the timing after routing is known, and the
shift session was not run. Where the violations lie was not read. On a
development block of 14,327 cells the same mechanics routed 69 of 16,447
nets again and kept the wires of 16,378, with 8, 8, 8 and 0 violations
by iteration. The cause on this block was not found, and the stage
stays out of the chain to GDS (``make eco`` runs it). The next trial must
read the violation report of the first iterations before it routes
again.

===========================  ==============  ================
Figure                       Before the ECO  After repair
===========================  ==============  ================
Setup WNS at SS (flow)       -11.0 ps        +12.0 ps
Hold WNS at FF (flow)        -0.3 ps         met (65 buffers)
Slew misses                  1               0 (4 buffers)
Nets to route again          --              258 of 74,760
===========================  ==============  ================

The figures after repair are the resizer's, on the parasitics of the
database before the ECO. They were not checked after routing.
