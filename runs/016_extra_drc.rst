===============================================
Run 016: IHP's extra DRC rules on run 014's GDS
===============================================

Sign-off's main configuration runs the kit's rule deck without IHP's extra
rules, as at a release. Those had passed on release 1.0's and run 011's base
GDS, but not on run 014's layouts, the first with decap cells, and no
configuration named the revision's GDS (pending row ``extra_drc``).

Run
===

Commit 8c62426 adds ``signoff/zsm_eco_extra_drc.toml`` (the base's
configuration with the revision's files) and the targets ``make extra-drc``
and ``make eco-extra-drc``, which fail unless the log's drc line passes,
since ``--only`` gives a partial verdict. Seen failing once: the same recipe
on a configuration that does not exist ends with SIGNOFF ERROR and exit 2.

Both GDS were streamed by ``make gds eco-gds`` from run 014's DEFs (base
5d34ae7c..., revision 313abd58...). Each check ran with no sign-off beside
it, one after the other (memory in use read about 17 GB in the middle of the
base's check, whose decks run side by side):

* base: ``signoff run signoff/zsm_extra_drc.toml --only drc --out
  build/signoff/extra-drc15`` (the command that ``make extra-drc`` runs,
  with another folder), 3,359 s;
* revision: ``make eco-extra-drc``, 3,230 s.

Results
=======

::

  PASS  drc          3 of 3 items passed, 3359 s      (base)
  PASS  drc          3 of 3 items passed, 3230 s      (revision)
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... (the kit's)
          note: density was not checked

=========================  ============  ============
Item                       Base          Revision
=========================  ============  ============
gds/wires                  0 missing     0 missing
gds/cells                  0 differing   0 differing
deck (862 KLayout rules)   pass          pass
markers, front and back    0             0
markers, wells             0             0
markers, extra0 to extra5  0 each        0 each
=========================  ============  ============

The decap cells placed before detailed routing raise no marker, M1.b
included, on either revision. The SRAMs are black boxes to the deck, and
density is not checked here. The base's GDS was streamed again after its
check, when the finish stage ran again (run 015's report), so the checked
file itself is gone. Two later streams of the same DEF equal each other
record for record but for the dates, so the stream is taken to reproduce
the checked GDS; that file was not compared itself.
