Setup crossing at a core reset
==============================

A review of release 1.1 found that a core reset could lose a pending setup. The crossing cleared the pending
flag, and set CORE_VALID and CORE_GEN, when the APB side decided a hand-over. A core reset drops ``req`` at
once, and the core's held status, which had no reset term, reloaded with the reset's empty core within a
cycle or two. The APB side still saw the synchronized ``req`` high for up to two ``pclk`` cycles, captured
that status and decided a hand-over that the core, held in reset, never took. A reset that fell between a
regular decision and the core's take lost the hand-over in the same way.

Two bench modes were written from the interface for it (5d21266), as segments of existing runs, because the
bench may hold at most twelve runs:

- ``reset_pending`` (run ``reset_core,reset_pending``): the core holds one setup and the next is pending. The
  core is reset 80 times, the fall of ``rst_n`` moving one ``clk`` cycle a try over more than one exchange,
  with resets of 1 to 16 cycles, and a commit is written from the first ``pclk`` cycle after each release.
- ``reset_commit`` (run ``handover,reset_commit``): a batch's first assignment takes the core's setup, the
  next setup is committed with its access phase inside a core reset of 8 to 20 cycles, 80 times, and STATUS
  is read back to back.

On the crossing of release 1.1 both fail at 941 ps and at 888 ps::

    reset_pending on resets, cycle 9511: core reset of 12 cycles falling 23 cycles into the sweep,
      generation 25 pending: commit taken at attempt 1, then STATUS 00031a1a, expected 0001191a
    reset_commit on resets, cycle 324: core reset of 20 cycles falling 16.47 ns before a commit, read 1,
      2 pclk cycles after the commit with rst_n 1: STATUS 00010102 shows the core holding generation 1,
      a batch took it

With the first miss not stopping the run, the old crossing lost the pending setup in 6 of 80 tries at 941 ps
and 10 of 80 at 888 ps, and showed a wrong STATUS in 14 and 12 of 80.

Fix (9e54cdd). The core reports a take bit with its status, set when it takes a snapshot and cleared when
the next report is loaded. The APB side frees the pending setup only when the report that follows a hand-over
of that setup shows the take, and STATUS shows the core's fields only as reported, copied in the cycle in
which COMMIT_FREE rises. The core holds its status through a reset and keeps ``req`` low for 32 ``clk``
cycles after it, so that a late capture and its acknowledge have passed before new status is loaded. A
commit now frees COMMIT_FREE one exchange later than before, within 16 ``pclk`` cycles of the commit in a
simulation of 40 commits into an empty core, and the core takes the setup as soon as before.

=======================================  ===================  ===================
Bench (Verilator)                        Release 1.1 crossing  Mended crossing
=======================================  ===================  ===================
``reset_core,reset_pending`` at 941 ps   FAIL                 PASS, 80 commits refused after the release
``handover,reset_commit`` at 941 ps      FAIL                 PASS, 80 commits inside a reset
Both at 888 ps                           FAIL                 PASS
Other ten runs at both periods           PASS                 PASS
=======================================  ===================  ===================

The mended RTL changes the top alone. Its layout was run again with the scan-enable changes of
``scan_enable_1``, and its sign-off is in ``release_6``. Gate-level simulation, coverage and mutants of the
new modes run in sign-off there.
