Global-route overflow judged from the congestion table
=====================================================

The top's global-route stage stops on overflow before any detailed routing (``flow/top/global_route.tcl``).
Its gate reads the congestion report that the global router writes, and takes a missing report as a route
without overflow. Whether the router leaves the report out only when nothing overflows had not been checked,
so a report lost for any other reason would have passed the gate. The tile's stage has no gate.

Cause
-----

The two release builds show the router's behaviour. In release 1.0's closed top the first route ended one
track over on M4, the final congestion table in the stage log reads ``1 / 0 / 1`` in total, and
``5_1_congestion.rpt`` was written. In release 1.1's clean build of 1d53411 the table
reads ``0 / 0 / 0`` at both levels and no report exists. The router prints the table after every full
route, with or without overflow, so the table answers the question that the missing report leaves open.

Fix
---

``scripts/check_global_route.py`` reads every final congestion table in a stage log, checks that the layers
add up to the total, and fails where the total exceeds the level's limit (the top's three single tracks, none
at the tile), where the first route overflows and the report is missing, or where a report stands beside a
route without overflow. A log without a table, or with a row it cannot read, is an error. ``make
route-overflow`` runs it on both levels, and ``make signoff`` runs that target after the first two sign-off
runs. The stage scripts are unchanged, so the layouts are unchanged.

Ten cases in ``tests/test_route_gate.py`` run it on table excerpts in ``tests/cases/flow/``: a clean route
without a report passes, one track with its report passes, and overflow without a report, a stale report,
four tracks at the top, one track at the tile, a missing table, an unread row, a total that disagrees with
its layers and a missing log fail.

Report lines
------------

``make route-overflow`` on the build of 1d53411 in which the release 1.1 candidate was signed off::

    global route moe_tile: line 81: overflow 0 tracks (limit 0), layers over: none
    global route moe_tile: PASS, report absent
    global route moe_engine: line 139: overflow 0 tracks (limit 3), layers over: none
    global route moe_engine: PASS, report absent

The same script on release 1.0's build (b53ced0)::

    moe_engine: line 157: overflow 1 tracks (limit 3), layers over: M4 1
    moe_engine: PASS, report present

.. list-table::
   :header-rows: 1

   * - Level
     - Before: what the flow judged
     - After: table total, report
   * - ``moe_tile`` (1.1)
     - nothing
     - 0 tracks, absent, PASS
   * - ``moe_engine`` (1.1)
     - no report, taken as no overflow
     - 0 tracks, absent, PASS
   * - ``moe_engine`` (1.0)
     - one edge over by one track, passed
     - 1 track on M4, present, PASS

Incremental global routes inside the repair steps print no table and are not judged here. Their leftovers
go to the detailed router, whose violations stop the flow, and to sign-off's layout checks.
