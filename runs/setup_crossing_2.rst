Setup crossing: a take that a core reset undoes
===============================================

A review of release 1.3 (e590cfd) found that a core reset could still lose a pending setup. The core held
its whole status through a reset, the take bit with it, so that the APB side, which can still capture the
status for up to three ``pclk`` cycles after the reset has dropped ``req``, would never read a status that
changed under it. A report with the take bit set, captured after the reset had undone the take, still
confirmed the hand-over. COMMIT_FREE rose with ``rst_n`` low, a commit of the next setup was taken, and the
core took that one after the reset: the setup that had been pending served no batch (``RV-7``).

Bench mode
----------

``reset_take`` (5b71d71) was written from the interface's rows on a commit and a core reset, and runs as a
segment of the run ``reset_apb,reset_take``, since the bench may have at most twelve runs. Each of 97 tries
lets a batch take the core's setup, commits a setup B into the empty core and stages C, then resets the core.
The fall of ``rst_n`` comes 15 ns after B's commit in the first try and about 1.04 ns later in each next one,
so the tries sweep two exchanges of the crossing, with resets of 24 to 39 ``clk`` cycles. From the fall on,
software writes C's commit back to back. A refused commit whose setup phase comes more than one ``pclk``
cycle after the core's reset has taken hold (four ``clk`` cycles after the fall, the interface's bound) shows
that B was still pending then. B must then be in the core 60 ``pclk`` cycles after the release, with C
pending behind it; otherwise the core must hold C. The last try resets the core straight after committing
batch 0's setup, commits batch 1's during the reset, and the case's batches then run and check their
results.

Runs
----

The bench was built by the simulator with the flags that sign-off uses, in a folder outside the repository,
once with the RTL of e590cfd and once with bc126a9, and run with ``+test=reset_apb,reset_take`` and with
``+test=reset_take`` alone, at 941 and 888 ps. A copy of the bench in which the STATUS check printed instead
of failing (not kept) counted the lost setups.

==================================  ==============================================  =========================
Run                                 Crossing of e590cfd                             Crossing of bc126a9
==================================  ==============================================  =========================
``reset_apb,reset_take`` at 941 ps  FAIL at try 35                                  PASS
``reset_take`` at 941 ps            FAIL; B lost in 7 of 97 tries                   PASS, B kept in 46 of 97
``reset_take`` at 888 ps            FAIL; B lost in 5 of 97 tries                   PASS, B kept in 46 of 97
Other eleven runs, both periods     not run                                         PASS
==================================  ==============================================  =========================

The first miss on e590cfd::

    reset_take on resets, cycle 26179: core reset of 27 cycles falling 52.01 ns after the commit of
      generation 72, the next commit taken at attempt 3, 27.99 ns after the fall, one refused after the
      reset had taken hold: STATUS 00034949, expected 00014849

Fix (bc126a9). The core's reset clears the held take bit, and only that bit. A report captured after the
reset has taken hold shows no take, so it confirms nothing, and B stays pending until it has crossed again
after the reset. The bit can change while the APB side captures it only on the edge at which the reset takes
hold; the report flop is read one ``pclk`` cycle later, and either value it settles to leaves a consistent
state. The rest of the status is still held, so new status is never loaded while the APB side reads.

The mended RTL changes the top alone. Its layout and sign-off are in ``release_9``.
