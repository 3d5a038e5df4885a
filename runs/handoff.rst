..  --------------------------------------------------------------------------
..  handoff.rst : hand-off runs H1 and H2 of both levels
..  --------------------------------------------------------------------------

==============================
Runs H1 and H2: hand-off views
==============================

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

5. Run H2: inputs
=================

Run H2 hands off the partition from the database of its IR ECO, version
E3 in ``build/mcw_part_ir_eco``, which passed sign-off run IS3 (commit
05841a5). The top is taken from its final database in ``build/mcw_top``,
which is that of run T18. Sign-off run TS3 on that database did not pass.
It read setup at -101.6 ps at SS and hold at -25.2 ps at FF, and left
routing, electrical and flat timing open, so the top is not signed off.
The top has no ECO database, and its stage stays ``6_final``. Both runs
of H2 took place on 25 December 2026.

Before this run, ``make handoff`` took the closed partition of run PS5
from ``build/mcw_part``, and the ECO's SPEF and views existed only in a
copy extracted by hand (runs IC1 and IV1). Commits 3d75c01, 1b2cd80 and
9638301 changed the make files so that make writes them from the ECO's
database in its own folder, and so that the hand-off reads them there.
Every step used 2 threads beside other layout jobs on the same machine.

The files of the hand-off and their sources are listed in the table below.

=====================  ==================================================  ========================
File                   Source                                              Made by
=====================  ==================================================  ========================
``mcw_part.gds``       ``build/mcw_part_ir_eco/6_final.gds``               the ECO's rebuild
``mcw_part.lef``,      ``build/mcw_part_ir_eco/views``                     run IV2
``mcw_part_*.lib``
``mcw_part.v``         ``build/mcw_part_ir_eco/6_final.v``                 the ECO's rebuild
``mcw_part_*.spef``    ``build/mcw_part_ir_eco/6_final.spef``              run IX1
``mcw_top.gds``        ``build/handoff_top/6_final.gds``                   run H2
``mcw_top.lef``,       ``build/handoff_top/views``                         run H2
``mcw_top_*.lib``
``mcw_top.v``,         ``build/mcw_top/6_final``                           run T18
``mcw_top_*.spef``
``*.sdc``              ``constraints``                                     commit 9638301
``*.saif``             ``build/virus``                                     run IA1
=====================  ==================================================  ========================

The ECO's database, DEF, netlist and GDS are those of the rebuild of
commit a0a5b74, whose DEF and netlist equal E3's byte for byte. Its GDS
differs from E3's in the date of its header, and KLayout's layout
comparison found the two equal in every cell and shape. The handed-off
GDS therefore holds the layout that sign-off run IS3 read. The activity
files come from run IA1 (commit 3d75c01) on the same two final netlists
as the hand-off, and the record of the memory BIST and virus activity
gives them in section 6.

6. Partition SPEF and views, runs IX1 and IV2
=============================================

``make mcw_part-ir-eco-views THREADS=2`` ran on commit 3d75c01 from
22:09:37 to 22:10:47 UTC, with at most 1.08 GB of resident memory. It
first extracted the ECO's database with the partition's extraction script
in a session of its own, with ``EXTRACT_STAGE=6_final``, as the
partition's ECO stage runs it (run IX1, 8 s). It then wrote the abstract
and the Liberty views at SS, TT and FF, each in a session of its own, with
the partition's view rules pointed at the ECO's folder (run IV2, 61 s).
Both steps have content keys (``extract.key`` and ``views.key``). After the
extraction script was touched, a second make ran no session.

The extraction reported::

    [INFO RCX-0045] Extract 27599 nets, 243606 rsegs, 243606 caps, 335848 ccs

The outputs were compared with those of the hand-made runs. The results
are listed in the table below.

===========================  =====================================  ==========================
File                         Compared with                          Result
===========================  =====================================  ==========================
``6_final.spef`` (IX1)       the SPEF of run IC1                    equal but the date line
``mcw_part.lef`` (IV2)       the abstract of run IV1                equal byte for byte
``mcw_part_slow.lib`` (IV2)  the SS view of run IV1                 equal byte for byte
``mcw_part_typical.lib``     the TT view of run IV1                 equal byte for byte
``mcw_part_fast.lib``        the FF view of run IV1                 equal byte for byte
``mcw_part.lef`` (IV2)       ``build/mcw_part/views/mcw_part.lef``  equal byte for byte
===========================  =====================================  ==========================

The SPEF of run IC1 equals the SS parasitics of sign-off run IS3 but the
date line (record of the IR ECO, section 9), so the handed-off SPEF is
the one that sign-off timed. The kit has one set of extraction rules, so
the SS, TT and FF files are this one extraction under three names.

7. Top GDS and the partition abstract
=====================================

The top flow's GDS rule merges ``build/mcw_part/6_final.gds``, the closed
partition, into the top's GDS. The hand-off now streams the top's GDS
itself, from a copy of the top's final DEF in ``build/handoff_top``, with
the handed-off partition GDS merged in for the eight instances. The guard
on stage names that stood in for this is gone.

Merging the ECO's GDS is right because the top's instances were placed
with an abstract equal to the ECO's. The top flow reads
``build/mcw_part/views/mcw_part.lef``, and the routing abstract in T18's
folder is that file without its M6 obstruction, as was checked by hand.
The ECO keeps pins and outline (the frozen check of IS3), and its
abstract equals that file byte for byte (section 6). ``make handoff`` now
stops when the two differ. ``make handoff-bad`` shows it stopping on an
abstract with ``core_clk`` moved by 0.216 um
(``tests/cases/handoff_other_abstract.lef``)::

    handoff: the partition abstract build/mcw_part_ir_eco/views/mcw_part.lef differs
    from tests/cases/handoff_other_abstract.lef, which the top was placed with

The three older cases of ``make handoff-bad`` still stop as they must.

The merged GDS was read back with KLayout's Python module. Its
``mcw_top`` cell holds eight instances of ``mcw_part``, and that cell has
the same number of shapes on every layer as the ECO's GDS. Against the
closed partition's GDS it has 21 more M5 shapes, among them the ECO's
straps, and other counts on M2 to M4, where nets were routed again.

8. Steps and times of run H2
============================

``make handoff THREADS=2`` ran twice. The first run, on commit 1b2cd80,
wrote the top's views and stopped at the top's GDS. KLayout had read the
DEF through a link into the top's folder, and it reads every LEF in the
DEF's real folder, where the top flow keeps the partition's routing
abstract::

    ERROR: RuntimeError: Duplicate MACRO name: mcw_part (inside MACRO) (line=8, cell=,
    file=mcw_part_routing.lef) in Layout.read

Commit 9638301 copies the DEF, with its time, instead of linking it. The
second run then found every view up to date by its content key, streamed
the top's GDS and wrote the folder. The steps are listed in the table
below, with their times in UTC.

==========================================  =================  ============
Step                                        Time               Duration
==========================================  =================  ============
Partition SPEF and views                    up to date (IV2)   0 s
Top view at SS, with the LEF                22:24:12-22:25:30  78 s
Top view at TT                              22:25:30-22:26:33  63 s
Top view at FF                              22:26:33-22:27:37  64 s
Top GDS, first run                          22:27:38-22:27:40  stopped
Top DEF copied, top GDS streamed            22:30:19-22:30:48  29 s
Copies and manifest                         22:30:48-22:30:51  3 s
==========================================  =================  ============

The largest session was the top's view at SS, with 2.85 GB of resident
memory, and KLayout took 2.04 GB for the top's GDS. The top's models were
written over the ECO partition's models of the same corner. The top's
abstract opened the PLL keep-out in 14 obstructions, as in run H1.

9. Result of run H2
===================

The second run ended with::

    handoff: 24 files in build/handoff

The folder holds 611 MB, and ``sha256sum -c manifest.sha256`` verified
all 24 files. The manifest names commit 9638301 without local changes and
both sources. The digests of the partition's files equal those of their
sources in ``build/mcw_part_ir_eco``.

10. Open points of run H2
=========================

* The top is not signed off. Its database is that of run T18, which
  sign-off run TS3 did not pass, so its views serve early integration only.
* The top was placed and timed with the closed partition's models. The
  ECO's models differ in 16 input constraints by up to 2.9 ps, and the
  setup of ``desc_ready`` fell by 22.4 ps (record of the IR ECO,
  section 9). The top has not been timed on them.
* Every arc of the Liberty models that passes an SRAM rests on the kit's
  typical-only SRAM views and is an estimate.
* The kit has one set of extraction rules, so each level's three SPEF files
  are one extraction.
* The top flow's own GDS rule reads the DEF in the top's folder, beside the
  routing abstract, and stops with the same KLayout error. T18's folder
  holds no GDS of its own, and its ``gds.log`` shows that error. The
  hand-off does not depend on that rule.
* The hand-off's GDS was not run through DRC or LVS.
* ``make handoff`` and ``make handoff-bad`` are still not part of
  ``make signoff`` or CI.

11. Run H3
==========

``make handoff`` (four threads) ran at commit 1eb4cb7 on T33's final
database and E6, after ``make virus-activity`` on their final netlists
(VIRUS ACTIVITY PASS; 99.91% and 99.89% of the pins annotated). It ended
with::

    handoff: 24 files in build/handoff

The folder holds 601 MB, and ``sha256sum -c manifest.sha256`` verified all
24 files. The manifest names commit 1eb4cb7 with local changes: the
working tree then held the layout-metrics and picture-title change of
commit 818e13e and document edits, none of which the hand-off reads. The
partition's GDS in the hand-off is E6's (SHA-256 2065b7bc...), the one
that sign-off run IS7 read.

Open points of run H3:

* The top is not signed off: TS13 on T33 misses hold at FF by 3.5 ps
  (``runs/top_route_t33.rst``).
* Every arc of the Liberty models that passes an SRAM rests on the kit's
  typical-only SRAM views and is an estimate.
* The hand-off's own GDS was not run through DRC or LVS; sign-off run TS13
  read the top flow's GDS, which merges the same partition GDS.
