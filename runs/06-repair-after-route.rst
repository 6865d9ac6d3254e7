06 Repair after routing
=======================

A repair round on ``7_route.odb`` with its own OpenRCX parasitics: fill removed,
``repair_design`` and ``repair_timing`` under incremental global routing, wires destroyed on
every net whose pins changed or moved, fill placed again and ``detailed_route``. The script was
stopped in the router's first iteration and is not part of the flow.

The repair itself worked. It mended 14 slew violations with 21 buffers, took the 3 setup
endpoints to +13.1 ps and inserted 7 hold buffers, which left 725 nets to route again.

Cause
-----

The router's first iteration grew to over a million violations, against 19,269 in the first
iteration of the full route::

    Completing 50% with 705515 violations.
    Completing 60% with 1132469 violations.

The incremental global route after ``read_db`` appears to have given every net a new guide, so
the router took the old wires as obstacles to its own new ones. This was not confirmed.

Fix
---

None within this run. The final database is run 05's. The next attempt should either destroy
every signal wire and route again from the guides, or keep the repair within the route stage
before detailed routing, with a larger setup margin at global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 final
     - after repair (placement only, not routed)
   * - setup WNS at SS
     - -18.0 ps
     - +13.1 ps
   * - hold WNS at FF
     - -4.4 ps
     - +5.2 ps
   * - slew violations
     - 71 pins
     - 0 reported by ``repair_design``
