=============================
Dessau-HARQ Release 1.0 Notes
=============================

Release 1.0 of Dessau-HARQ is commit ``0f64afa``. It holds the block
``harq`` with four instances of the hardened lane ``harq_lane``, built by
the flow from the committed files and signed off at both levels by the
project's sign-off command. This note names the runs that sign it off, the
hand-off views and what is left open.


1 Release Commit and Build
==========================

The databases were built by ``make -j2 signoff`` in a clean clone of commit
``89c0f1f``, the last commit that changes the flow. That run built both
levels, passed the lane's sign-off run and stopped in ``make handoff``,
before the top's sign-off run, because the folder for the top's timing
views was not made. Commit ``0f64afa`` makes the folder and adds the report
generators; it changes no input of a flow stage, so every stamp stayed
unchanged. The same clone was brought to ``0f64afa``, and
``make -j2 signoff -o signoff_lane`` wrote the hand-off views, ran the
top's sign-off run and the own checks on the unchanged databases, taking
the lane's sign-off run of the first pass as it stood.

A whole ``make -j2 signoff`` from a clean checkout of commit ``1b91d43``,
the commit before the H-tree's channel rows, ended SIGNOFF PASS at both
levels (runs lane-s11 and top-s8). It rebuilt top-f10 exactly (repaired
setup +0.315 ns and hold +0.070 ns, the same as top-f10).


2 Sign-Off Runs
===============

The runs that sign the release off are given in the following table. The
release runs were made with ``signoff run --release`` on the same databases
and files, in their own output folders.

=========  =========  ======================================  ===============================
Run        Level      Command                                 Verdict
=========  =========  ======================================  ===============================
lane-s12   harq_lane  ``make -j2 signoff`` on 89c0f1f         SIGNOFF PASS, 30 passed
top-s9     harq       ``make -j2 signoff -o signoff_lane``    SIGNOFF PASS, 32 passed
                      on 0f64afa
lane-r1    harq_lane  ``signoff run --release``               SIGNOFF PASS, 30 passed
top-r1     harq       ``signoff run --release``               SIGNOFF PASS, 32 passed
=========  =========  ======================================  ===============================

Neither release run leaves anything open. At the top, frozen and faults have
nothing to judge (the configuration freezes nothing and plants no fault).
The release runs' DRC did not run the kit's extra rules, which sign-off
leaves out of a release of over 10,000 cells, and did not check density. The
decks of run top-s9 ran the extra rules too and found nothing (8,813 s), as
on the layouts of runs top-x3 (9,981 s) and top-f11 (top-s8, 10,560 s). The
figures of top-s9 and top-r1 are equal. Sign-off's mutation check passes at both levels.
Its survivors were read one by one, each with the reason that no port-level
test reaches it (``runs/bench-mutants.rst``, section 4).

The main figures of the released block are given in the following table.

===================================  ======================  ===========
Figure                               Value                   Run
===================================  ======================  ===========
setup slack, slow corner             +0.166 ns               top-r1
hold slack, fast corner              +0.089 ns               top-r1
lane setup and hold                  +0.151 ns, +0.111 ns    lane-s12
flat setup and hold, both modes      +0.159 ns, +0.089 ns    top-f12
skew through the hierarchy           0.493 ns slow           top-f12
insertion delay, flat                2.540 ns slow           top-f12
tap spread (four lanes, all five)    0 ps, 55 ps slow        top-f12
power on the workload                92.24 mW                top-r1
static IR drop, top and lane         0.44%, 0.043%           top-r1,
                                                             lane-s12
placed cells and utilization         36,625 at 85.7%         top-r1
===================================  ======================  ===========

Every own check passes on top-f12 and lane-f12 in the release's
``make -j2 signoff``: the four-state reset check, scan shift of the 2 lane
and 8 block chains, hold cells (lane 2.12%, top 0.27%), TM2.bR, the clock
checks at both corners and modes, flat timing, floorplan and scan targets,
and the landing on the lane clock pins.


3 Hand-Off Views
================

``make handoff`` writes the views under ``build/handoff/`` and its manifest,
which names every view with its size, checksum and generator and the commit
it came from. The manifest of the release is committed as
``views/manifest.txt`` (source commit ``0f64afa``). The lane's abstract and
timing views that the top reads are committed under ``views/harq_lane/``,
and sign-off holds them equal to the rebuilt ones (rebuilt, 4 of 4 in runs
top-s9 and top-r1). The hand-off notes are ``doc/handoff.rst``, the clock
report ``doc/clock.rst`` and the top-level timing report
``doc/timing.rst``.


4 Open Items
============

The following items are open in this release, each with its figure.

* The lane's outline is 1:2.23, not about 1:1.2 (pending row
  ``lane_outline``, ``runs/lane-outline.rst``).
* The H-tree's channel rows get their rails from the tree script, not the
  grid script.
* The lane's insertion is 1.75 ns at the slow corner, where about 1 ns would
  serve its size.
* The lane's port budgets were not derived again from flat timing: ``rs_*``
  sees 124% of its budget, ``scan_in[0]`` 146% and ``scan_out[1]`` 106%, and
  ``xb_*`` and ``scan_out[0]`` see up to 36 ps below their 0 ns minimum, while
  every flat path passes (``doc/timing.rst``, section 5).
* The lane's clock report names its database by path, so the top's stages
  read a different stamp in each clone; a clean checkout is not affected.
