==========================
Run 010: release 1.0
==========================

Commit a2666b2, cloned afresh, with the build folder a link to an empty
folder. One command, ``make release``, built both revisions and every view,
signed each off with the release bars (``signoff run signoff/zsm.toml
--release``, then the same for ``signoff/zsm_eco.toml``), ran every project
check on each, and wrote the list of delivered files. It started at
22:31:25 UTC and ended at 01:14:57 UTC the next day: 2 h 43 min 31 s of wall
time, of which the flow and the views of both revisions took about 15
minutes and the two sign-offs 54 and 59 minutes; 8 threads for each layout
step, and at most 16.3 GB in one process.

Differences from earlier runs
=============================

The synthesized netlists and the final DEFs of both revisions are byte for
byte those of runs 008 and 009 (the same MD5 sums), so every timing, power
and IR figure equals theirs; the sign-off's record check found the figures of
``runs/signoff.csv`` again. What is new:

- the release bars: both sign-offs ran with ``--release``. The main DRC deck
  runs in full, as in every run; IHP's extra rules are left out above 10,000
  cells (see below for their own run).
- the clone has no locked limits beside it, so ``lock`` was not applicable
  in this run; the limits file is the locked copy (runs 008 and 009 compared
  it, and the release trial below).
- the clock tree check measures the typical corner too, and runs on the
  revision (``make eco-check-clock-tree``).
- the finish stage now also writes the typical SPEF (its DEF is unchanged).

Verdicts
========

``make release`` exits 2 because the clock tree check fails on both
revisions; every other step passed::

  SIGNOFF PASS zsm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS zsm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
  eco-checks: failed: eco-check-clock-tree
  signoff: failed: check-clock-tree eco-checks

Excerpt of the base's report (the revision's reads alike, with ``frozen 8
of 8`` and ``goals 4 of 4``)::

  PASS  electrical   19 of 19 items passed, 971 s
  PASS  slack        39 of 39 items passed, 1000 s
  PASS  mutants      2 of 2 items passed, 1784 s
  PASS  ir           2 of 2 items passed, 2267 s
  PASS  lvs          14 of 14 items passed, 2801 s
  PASS  drc          3 of 3 items passed, 3211 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  record       20 of 20 items passed, 0 s

Density is not checked because the configuration does not ask for it (the
``density`` key of ``[decks]`` is not set): the block carries no metal fill
of its own, and its density is left to the chip.

Before the release, a trial of the base with ``--release`` on a copy of
run 008's layout, in the working checkout beside the locked limits, ended
``SIGNOFF PASS zsm: 30 passed`` (lock and record included).

Figures
=======

====================================  =========================  =========================
Figure (slow / typical / fast)        Base (zsm)                 Revision (zsm_eco)
====================================  =========================  =========================
setup WNS, func                       +0.210 / +1.951 / +2.630   +0.210 / +1.951 / +2.630
setup WNS, shift                      +5.231 / +6.238 / +6.797   +5.227 / +6.236 / +6.796
recovery WNS, shift                   +1.947 / +4.337 / +5.601   +1.947 / +4.337 / +5.601
hold WNS, func and shift              +0.407 / +0.238 / +0.088   +0.235 / +0.189 / +0.088
TNS, every mode and corner            0                          0
power at the workload (typical)       181.5 mW                   181.6 mW
static IR drop                        0.06% VDD, 0.05% VSS       0.06% VDD, 0.05% VSS
DRC (main deck), LVS                  pass, pass                 pass, pass
cells added, moved, resized, removed  none                       62, 0, 0, 0
scan chains                           24; longest 977            24; chain 14 grows to 985
====================================  =========================  =========================

Times are in ns. The cell counts are the change script's and the sign-off's
goal figure (eco_cells 62, at most 300); ``make eco-diff`` counts the same
from the two DEFs (62 added, 0 moved, 0 resized, 0 removed, fillers apart).

Project checks
==============

=====================  ==========================  ==========================
Check                  Base                        Revision
=====================  ==========================  ==========================
floorplan              all checks passed           (same floorplan, frozen)
route slack            slow setup +0.049, fast     (flow's own, in its
                       hold +0.104 ns              change script: the same)
clock tree             fail (spread, SRAM leads)   fail (spread, SRAM leads)
scan shift             SCAN PASS, 24 chains        SCAN PASS, 24 chains
four-state reset       XCHECK PASS (RTL, netlist)  XCHECK PASS (RTL, netlist)
equivalence            exit 0, both proofs         exit 0, both proofs
=====================  ==========================  ==========================

Clock tree
==========

==============  =======================  =======================
clk_core        Base                     Revision
==============  =======================  =======================
slow            2.328-2.928, 0.600 ns    2.325-3.001, 0.675 ns
typical         1.529-1.921, 0.393 ns    1.529-1.922, 0.393 ns
fast            1.054-1.344, 0.290 ns    1.054-1.342, 0.287 ns
SRAM leads      0.189-0.430 ns (slow)    0.187-0.430 ns (slow)
==============  =======================  =======================

The spread is over the specification's budget at the slow and fast corners
in both revisions (0.35 and 0.20 ns), so ``make check-clock-tree`` fails and
with it ``make signoff`` and ``make release``; the rows clock_tree and
macro_clock_lead of ``signoff/pending`` keep it open. In the revision the
latest register at the slow corner is the new ``u_regs.skip_count_q[7]``
(3.001 ns), which hangs from the ungated leaf next to the spare leaf.

``make clock-leaves`` (added after the release commit, measuring only) shows
where the base's spread lies. At the slow corner the 3,422 leaves of clk_core
each span at most 0.018 ns, while their mean arrivals run from 2.329 to
2.927 ns. The channel filters of channels 1 and 3 sit earliest (unit means of
2.43 to 2.49 ns), the sequencers, the power stage, the readout and channel 0's CIC
latest (2.70 to 2.78 ns); gated and ungated registers have nearly equal means
(2.574 and 2.599 ns). At the fast corner the leaves span at most 0.013 ns
and their means 0.288 ns. The spread is thus an imbalance between the tree
builder's branches, not within its leaves, and its estimate at the tree stage
(2.805 to 3.253 ns, 0.448 ns) differed from the routed figure by up to
0.48 ns in insertion.

IHP's extra DRC rules
=====================

The extra rules run alone on the base GDS by ``signoff/zsm_extra_drc.toml``
(``signoff run signoff/zsm_extra_drc.toml --only drc``), on a copy of run
008's layout, whose DEF and cells equal the release's. Two earlier starts
were stopped to leave memory for the release's sign-offs. The run started
after the release (01:04 UTC) had no verdict when this record was written
(03:00 UTC), so the extra rules stay unchecked. What its deck logs showed
by then, read from its work folder and not a verdict:

- five of the six extra decks had ended with 0 errors: LU.a (20 minutes),
  LU.c and LU.c1 (53 minutes), LU.d (64 minutes), LU.d1 (63 minutes), and
  a deck of 93 rules (37 minutes);
- the first extra deck was still running after 103 minutes, and the main
  deck, which this configuration runs again beside them, had not ended.

Files
=====

The list below is ``build/release/files.rst`` of this run, written by
``scripts/release_record.py``. Every file but the two GDS has the same
SHA-256 as in the working checkout's build, whose DEFs are those that runs
008 and 009 signed off; the GDS files have the
same size and differ in 5,142 bytes, all in the time stamps that GDS writes
into its header and into each cell's record.

.. include:: 010_release_files.rst
