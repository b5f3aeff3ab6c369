.. ---------------------------------------------------------------
.. 38_release.rst  Run 38, release 1.7 from a clean checkout
.. ---------------------------------------------------------------

=============================================
Run 38: release 1.7 from a clean checkout
=============================================

Run 38 is ``make signoff`` on a new clone of commit f89c31f, built into an
empty build folder with the locked limits beside the checkout and six
flow threads. It took 188 minutes and exited 0, partly beside the power
window runs of run 37 and the ``--release`` runs below. The commit changes
no RTL, patch, constraint, flow setting or layout script against release
1.6.

The results per level are given in the following table. Each level's
sign-off excerpt is ``38_signoff_excerpt.txt``, ``38_eco_signoff_excerpt.txt``,
``38_t4_signoff_excerpt.txt`` and ``38_f160_signoff_excerpt.txt``.

====================  ==============================  ===============================  =================================
Level                 ``make signoff``                Final DEF md5 (released-def)     ``signoff run --release``
====================  ==============================  ===============================  =================================
``ttr_monitor``       SIGNOFF PASS, 32 passed         8f7dc30b, release 1.3's          SIGNOFF PASS
``ttr_monitor_eco``   SIGNOFF PASS, 33 passed         bf8b8633, release 1.6's          SIGNOFF PASS
``ttr_monitor_t4``    SIGNOFF PASS, 32 passed         45fc4551, release 1.4's          SIGNOFF PASS
``ttr_monitor_f160``  SIGNOFF PASS, 32 passed         cdf5a1e7, release 1.5's          SIGNOFF PASS
====================  ==============================  ===============================  =================================

Every own check passed at each level, and each own check's fault run
rejected its bad input, among them the new ``power-windows-fault``, which
failed the ranking on a dump cut half way ("FAIL the dump ends at
88221.84 ns, the workload at 382044.17 ns" at the block). The ranking ran
at every level on that level's own build. Revision 2's final DEF is now
compared by make, as the other three are.

``make handoff`` at each level on the same build, last at commit 0f7538d
with release 1.7's documents and run 38's excerpts,
added the integration notes of release 1.7, gave one package for each
macro, whose manifests check with ``sha256sum -c``, as given in the
following table. Each package holds one file more than in release 1.6,
the build flow document.

====================  =====  ===============  ======
Level                 Files  Hand-off cycles  Checks
====================  =====  ===============  ======
``ttr_monitor``       33     35,847           2,048
``ttr_monitor_eco``   34     35,847           2,048
``ttr_monitor_t4``    33     37,947           2,071
``ttr_monitor_f160``  33     38,023           1,903
====================  =====  ===============  ======
