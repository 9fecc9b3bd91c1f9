Release 1.3: make signoff in a clean clone of aa3a3c3, stopped at the hand-off
==============================================================================

What was run
------------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit aa3a3c3, with ``build/`` a link to an empty folder
outside the clone and the locked limits where the sign-off command's lock check finds them, from 15:31 to
16:51 UTC on 2026-12-22 (log kept outside the repository). The run rebuilt both levels from the RTL and went
through every step of the target before ``make handoff`` without a stop:

* the sign-off command with ``--record``: SIGNOFF PASS at ``moe_tile`` (26 checks passed), ``moe_engine`` (29),
  ``moe_tile_eco`` (28) and ``moe_engine_eco`` (30);
* the project checks of the target, each ending with exit 0: scan shift (``SCAN PASS`` at both levels), X
  propagation, flat timing, the scan-enable gate, the clock report, the global-route table, the floorplan
  checks of both levels, the Vt mix and its goal constant, the IR split (tile 0.35%, top 1.19%, together
  1.54%), the recovery of both levels with its flat timing and scan-enable gate, and the pin nets (0 of 720
  and 0 of 645 pin nets over 2 fF).

``runs/signoff.csv`` came out the same as ``release_6`` wrote it, figure for figure, and the top's files hash as
in ``release_6`` (SHA-256, first 8 digits): ``moe_engine/1_synth.v`` ``390bd513``, ``6_final.def`` ``b0afc032``,
``6_final.v`` ``52a0da41``. The figures of ``release_6`` therefore stand for this run.

Where it stopped
----------------

``make handoff`` ended with exit 2 at the first constraint file that it resolves for the hand-off::

    Error: resolve_sdc.tcl, 156 constraints/moe_engine_shift.sdc: resolve does not take if

The top's shift constraints bound ``scan_en``'s crossing paths inside an ``if`` that asks for scan flops, and
the resolver took only constraint commands, ``set`` and ``source``. Commit 11e37f1 lets it take a plain
``if`` (one condition, one body, no ``else``) and resolve the body's lines in turn with their comments. On
this run's databases the mended resolver wrote ``moe_engine_shift_SS.sdc`` with both bounds, each under its
comment. ``make handoff`` was then run again in the same clone with the mended script (the manifest reads
``commit aa3a3c3 with changes``) and ended with exit 0 at 17:26 UTC, all twelve of its comparisons passing::

    constraints moe_engine shift SS: PASS 1448 figures, largest difference 0.001 ps at setup act_data[0], tolerance 0.1 ps
    constraints moe_engine shift FF: PASS 1448 figures, largest difference 0.001 ps at setup act_ready, tolerance 0.1 ps
    view moe_tile SS: PASS 1288 figures, most optimism 0.118 ps at hold west_wvalid[0], tolerance 1.0 ps
    view moe_engine SS: PASS 1436 figures, most optimism 0.087 ps at hold prdata[30], tolerance 1.0 ps
    view moe_engine FF: PASS 1436 figures, most optimism 0.089 ps at setup scan_in[5], tolerance 1.0 ps

The other constraint comparisons (tile and top, func and shift, SS and FF) passed with 0.001 ps at most.

Not run or not checked
----------------------

- This is not the uninterrupted ``make signoff`` in a clean clone that the release needs: that run has to be
  made again at 11e37f1 or later.
- ``signoff run signoff/<name>.toml --release --out build/release/<name> -j 14`` ran after the hand-off in the
  same clone (with the mended resolver uncommitted there), from 17:29 to 17:37 UTC, one at a time:
  SIGNOFF PASS at ``moe_tile`` (27 checks passed) and ``moe_tile_eco`` (29), the record check comparing the
  figures with ``runs/signoff.csv``. The release runs of ``moe_engine`` and ``moe_engine_eco`` (about an hour
  each) were not made.
- The global-route table check printed ``global route moe_engine: PASS, report absent`` (and the same for
  ``moe_tile``); what it read was not looked into in this run.
