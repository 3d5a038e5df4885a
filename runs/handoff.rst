..  --------------------------------------------------------------------------
..  handoff.rst : hand-off run H1 of both levels
..  --------------------------------------------------------------------------

======================
Run H1: hand-off views
======================

1. Inputs
=========

The hand-off of run H1 ran on 24 December 2026, with the views script and
make file of this commit and 4 threads. ``make handoff-views`` wrote the
views and GDS, and ``make handoff`` then ran twice, the first time stopping
on the virus activity (section 3). The top was taken from
its final database of run T9c (written 12:15 UTC). The partition was taken
from its final database of 18:34 UTC, which the partition flow had just
rebuilt from global route, with the views that the flow wrote from it at
18:35 to 18:36 UTC. That rebuild has no sign-off run. Its own final figures
read +19.0 ps setup at SS, +1.6 ps hold at FF and 54.5% utilization.

The partition flow started a further rebuild of ``build/mcw_part`` at
18:39 UTC. To keep its files apart from that rebuild, both levels' final
files, views, kit Liberty copies and macro copies were first copied to
``build/snapshot_h1`` (18:43 UTC), and the run read them there with
``BUILD=build/snapshot_h1 HANDOFF=build/handoff`` and the activity files of
``build/virus``. The top's flow scripts carried uncommitted changes at the
time, and ``flow/mcw_top/views.tcl`` reads their settings.

2. Steps and times
==================

The steps of the run are listed in the table below, with their times in UTC.

==========================================  =================  ============
Step                                        Time               Duration
==========================================  =================  ============
Partition views, SS, TT and FF, and LEF     not rerun          0 s
Top view at SS, with the LEF                18:45:07-18:46:25  78 s
Top view at TT                              18:46:25-18:47:30  65 s
Top view at FF                              18:47:30-18:48:29  59 s
Partition GDS streamed again                18:48:29-18:48:36  7 s
Top GDS with the partition's GDS merged     18:48:36-18:49:11  35 s
Copies and manifest                         19:09:49-19:09:53  4 s
==========================================  =================  ============

The partition's views were found up to date by their content key and were
not written again. Its GDS was streamed again only because the copy lacked
the KLayout technology file, which the rule writes first. A trial of the
top's TT session on the same top database took 78 s and at most 2.5 GB of
memory.

The top's abstract opened the PLL keep-out in 14 obstructions (every
occupied layer but M9), at 534.243 to 574.243 um in x and 127.690 to
167.690 um in y. Its Liberty models carry setup and hold arcs on every
input but the resets and the scan inputs, as section 4 explains.

3. Result
=========

The first ``make handoff`` of the run stopped at its input check, because
the virus activity run of 18:47 UTC had failed its own check::

    VIRUS ACTIVITY FAIL: dut: 0 of 3072 register nets found in the SAIF
    handoff: the virus activity run failed (build/virus/virus_activity.log)

A second virus activity run, on the same two final netlists, reported
VIRUS ACTIVITY PASS at 19:05 UTC. ``make handoff`` then ran through at
19:09 UTC in 4 s, with every view and GDS found up to date. The hand-off
holds 24 files (568 MB) and ``manifest.sha256``, which ``sha256sum -c``
verified. Each level's three SPEF files are one extraction with one digest.

``make handoff-bad`` stopped the input check, as it must, on a missing
activity file, on an empty one (``tests/cases/handoff_empty_activity``) and
on the log of a failed run (``tests/cases/handoff_failed_activity.log``).

4. Open points
==============

* The top's database is that of run T9c, which fails timing, IR, DRC and
  LVS (runs TS1 and TS2), so these views are for early integration only.
* The top's Liberty models come from the functional SDC. That SDC sets the
  scan inputs and outputs false for setup and the resets false for hold, so
  the scan inputs carry hold arcs only and the resets setup arcs only.
  Shift-mode setup at the scan ports is not in the models.
* The SDC files read ``/opt/signoff/sdc.tcl`` for the mean clock arrival,
  which a chip flow must provide or replace.
* The top's GDS rule merges the partition's ``6_final`` GDS, so
  ``HANDOFF_PART_STAGE`` can name another stage only together with a top
  stage whose GDS merges it. The target stops on that case.
* ``make handoff`` is not part of ``make signoff`` or CI, and
  ``make handoff-bad`` is not part of CI.
