====================
Run 017: release 1.1
====================

Commit ebd81d9, cloned afresh into a folder with no build folder. One
command, ``make release``, built both revisions and every view, signed each
off with the release bars (``signoff run signoff/zsm.toml --release``, then
the same for ``signoff/zsm_eco.toml``), ran every project check on each, and
wrote the list of delivered files (``runs/017_release_files.rst``). It
started at 16:36:58 UTC and ended after 5,984 s (1 h 39 min 44 s) with exit
0; the base's sign-off took about 26 minutes and the revision's about 25
(their drc groups ended at 1,562 and 1,503 s), with 8 threads for each layout
step. A CI run on another clean clone shared the machine for the first 29
minutes.

The synthesized netlist and the final DEFs of both revisions are byte for
byte those of run 014 (base 5d34ae7c..., revision 313abd58..., netlist
ce9b8043...). Record for record but for the dates, the revision's GDS
equals the one that run 016 checked with IHP's extra rules, and the base's
equals a later stream of the same DEF (run 016's own base GDS was streamed
over before it could be compared). The sign-off's record
check found the figures of ``runs/signoff.csv`` again.

Verdicts
========

::

  SIGNOFF PASS zsm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS zsm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
  signoff: the command and every project check passed

The clone has no locked limits beside it, so ``lock`` was not applicable;
the limits file is the locked copy. Excerpt of the base's report (the
revision's reads alike, with ``frozen 8 of 8``, ``goals 4 of 4`` and
``record 21 of 21``)::

  PASS  slack        39 of 39 items passed, 422 s
  PASS  mutants      2 of 2 items passed, 851 s
  PASS  ir           2 of 2 items passed, 1186 s
  PASS  lvs          14 of 14 items passed, 1393 s
  PASS  drc          3 of 3 items passed, 1562 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s

The main deck ran in full; IHP's extra rules are left out of a release of
over 10,000 cells and ran on the same GDS in run 016 (0 markers).

Figures
=======

====================================  =========================  =========================
Figure (slow / typical / fast)        Base (zsm)                 Revision (zsm_eco)
====================================  =========================  =========================
setup WNS, func                       +0.218 / +1.978 / +2.608   +0.217 / +1.979 / +2.608
setup WNS, shift                      +5.452 / +6.339 / +6.826   +5.452 / +6.339 / +6.827
recovery WNS, shift                   +2.878 / +4.703 / +5.750   +2.878 / +4.703 / +5.750
hold WNS, func                        +0.276 / +0.184 / +0.112   +0.276 / +0.183 / +0.112
hold WNS, shift                       +0.276 / +0.184 / +0.112   +0.276 / +0.183 / +0.112
TNS, every mode and corner            0                          0
power at the workload (typical)       182.2 mW                   182.3 mW
static IR drop, VDD                   0.069% (0.833 mV)          0.070% (0.834 mV)
static IR drop, VSS                   0.079% (0.946 mV)          0.079% (0.946 mV)
cell area, without decap              2.695 mm2                  2.696 mm2
cells in the change                   none                       65 (eco_cells)
====================================  =========================  =========================

Times are in ns, rounded from the report's figures, and for setup in shift
from its items, which give four digits. Run 014's record rounded the
four-digit items, so it gives the base's typical func setup as +1.979 and
the recovery in shift at the fast corner as +5.751 ns, where the figures are
1.97845 and 5.75049 ns; the layouts and every figure are the same.

Project checks
==============

=====================  ==========================  ==========================
Check                  Base                        Revision
=====================  ==========================  ==========================
floorplan              all checks passed, placed   all checks passed, routed
                       and routed
route slack            func slow setup +0.126,     the same
                       fast hold +0.081 ns; shift
                       +2.743 / +0.081 ns
clock tree, flow       pass                        pass
clock tree, sign-off   spread 0.252 / 0.180 ns,    spread 0.254 / 0.179 ns,
parasitics             latest 2.868 / 1.383 ns,    latest 2.868 / 1.383 ns,
                       SRAM leads 0.340-0.443 /    SRAM leads 0.340-0.443 /
                       0.138-0.284 ns: pass        0.138-0.286 ns: pass
scan shift             SCAN PASS (final netlist)   SCAN PASS (final netlist)
four-state reset       XCHECK PASS (RTL, netlist)  XCHECK PASS (RTL, netlist)
equivalence            exit 0, both proofs         exit 0, both proofs
=====================  ==========================  ==========================

Clock figures are slow / fast. Not run in the release: IHP's extra DRC rules
(run 016), the measuring scripts (hold cells, wire and slack correlation),
which decide nothing.
