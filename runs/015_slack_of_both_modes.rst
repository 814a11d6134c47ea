==================================================
Run 015: routed slack of both modes and revisions
==================================================

CI judged routed slack only from the two lines that the base's finish stage
printed, in the functional mode (scan_en and test_mode at 0) at the slow and
fast corners. No path of the shift mode was judged, among them the scan
paths between clock leaves that carry about 2,300 of the base's hold cells,
and the revision's script printed its slack without any step reading it. A
change that left the revision with negative setup on its new paths, or either
revision with a hold miss on a scan path in shift, still passed every CI
step and showed only at sign-off.

Change
======

Commit 2b598c7. The finish stage and the revision's script end by timing
each of sign-off's modes with the sign-off constraints
(``constraints/zsm.sdc`` with ``ZSM_MODE`` set), each in a timer mode of its
own with a scene for each corner on that corner's extraction
(``flow/mode_slack.tcl``), and print one line per mode and corner.
``make check-route-slack`` reads the base's four lines and the new
``make eco-check-route-slack`` the revision's, a CI step and part of
``make eco-checks``. Either fails on a missing, repeated or unreadable line
and on a negative WNS or TNS that ``signoff/pending`` does not list, and
first plants four faults in a copy of the lines.

The report comes after the layout is written, so only the finish stage and
the revision's script ran again, on run 014's layouts (``make route
eco-route`` at eight threads, 61 s). Both DEFs came out byte for byte as
before (base 5d34ae7c..., revision 313abd58...), so run 014's sign-off
stands for both revisions.

Figures
=======

The lines of both revisions (``finish/finish.log``, ``finish/eco.log``)::

  finish: func slow setup WNS 0.126 TNS 0.000, hold WNS 0.221 TNS 0.000 ns
  finish: func fast setup WNS 2.547 TNS 0.000, hold WNS 0.081 TNS 0.000 ns
  finish: shift slow setup WNS 2.743 TNS 0.000, hold WNS 0.221 TNS 0.000 ns
  finish: shift fast setup WNS 5.695 TNS 0.000, hold WNS 0.081 TNS 0.000 ns
  eco: revision, func slow setup WNS 0.126 TNS 0.000, hold WNS 0.221 TNS 0.000 ns
  eco: revision, func fast setup WNS 2.547 TNS 0.000, hold WNS 0.081 TNS 0.000 ns
  eco: revision, shift slow setup WNS 2.743 TNS 0.000, hold WNS 0.221 TNS 0.000 ns
  eco: revision, shift fast setup WNS 5.695 TNS 0.000, hold WNS 0.081 TNS 0.000 ns

=====================  ===============  =========================
Judged in CI           Before           After
=====================  ===============  =========================
modes                  func             func, shift
corners                slow, fast       slow, fast
revisions              base             base, zsm_eco
figures                2 WNS each       WNS and TNS, setup and hold
=====================  ===============  =========================

The functional lines equal the old ones (slow setup +0.126, fast hold
+0.081 ns). Shift setup includes recovery, which binds there (sign-off in
run 014: recovery in shift +2.878 ns slow). Timing both modes in separate
sessions, one mode loaded each, gave the same eight figures as the one
session with two timer modes (a one-off comparison, not a project script).

Bad inputs
==========

Copies of the logs, judged by the check with the pending list as committed:

* the revision's shift fast line with hold WNS -0.012 TNS -0.020 ns: that
  line FAIL, exit 1; with a row ``zsm_eco:slack:hold/shift/fast`` added to a
  copy of the pending list, "listed in pending", exit 0;
* the base's log without its shift slow line: "no slack line for shift
  slow", exit 1;
* a log that does not exist: exit 1.

The four planted faults of every run (negative hold in shift fast, negative
setup TNS in func slow, the func slow line missing, a line repeated) were
each caught on both logs. No layout with a real negative figure was built.
