Shared route and finish stages
==============================

The detailed route and the finish stage of both levels now run one script each, ``flow/common/route.tcl`` and
``flow/common/finish.tcl`` (85111d5), which load their corners with ``read_corners`` and
``read_built_constraints``. The top's differences are settings in ``flow/top/top.mk``.

====================  ==================================================  ==========================================
Setting               Top                                                 Tile
====================  ==================================================  ==========================================
``ROUTE_SEEDS``       ``1 2 3``, one more call of the router with each    unset, one call with the router's own seed
                      seed while violations remain
``CLOCK_REPORT``      ``flow/top/clock_report.tcl``, arrivals at the top  unset, insertion of the clk registers
                      registers and the tile and SRAM clock pins
``REPORT_VIOLATORS``  ``1``, every failing setup endpoint, and only the   unset, the worst pin of each check
                      pins over their limits
====================  ==================================================  ==========================================

``flow/common/timing_report.tcl`` holds the slack line of each corner, the path and check reports, and
``report_global_route_timing``, which writes ``5_1_timing.rpt`` and stops short of the slack floor. The tile's
global route calls it. Two changes reach the tile: its clock skew is reported with internal latency, which
reads the same there, and its finish runs the macro check, which finds no macro (``macros: 0 checked``).

Proof
-----

Each level was built before and after the change in a build folder of its own at four threads, and the
outputs were compared byte for byte. Before is c89652a. After is the change on top of c89652a, which differs
from 85111d5 only in the database that the top's route reads, since 064d375 put a hold stage in front of it.
The tile ran ``make THREADS=4 tile``, which reran every stage from the floorplan, because the shared scripts are
inputs of every stage. The top ran ``make THREADS=4 -o top-global-route top-route top-finish`` on the global
route database of ``route_11``, rebuilt at c89652a.

==================  ============================  ============================  ============================
File                Tile                          Top, ``route_11``             Top, 064d375
==================  ============================  ============================  ============================
``5_1_timing.rpt``  identical                     not rerun                     not rerun
``5_2_route.def``   identical                     identical                     identical
``6_final.def``     identical                     identical                     identical
``6_final.v``       identical                     identical                     identical
``6_final.spef``    identical                     identical                     not compared
``6_timing.rpt``    identical                     identical                     identical
==================  ============================  ============================  ============================

The last column repeats the top's route and finish with 85111d5 itself, on the hold stage's database of the
main build at 064d375, against that build's own outputs. The top's router needed two calls in ``route_11``, as
before::

    route: 167 violations after the call with seed 1
    route: 0 violations after the call with seed 2

The tile's views and GDS were also equal to the main build's. The top's global route still carries its own
copy of the report, so ``report_global_route_timing -violators`` ran only through the finish stage's path
and check reports, which it shares.
