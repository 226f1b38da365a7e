Run 27: release run of release 1.3, stopped by the machine's memory
=====================================================================

``make signoff-1.3 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran on a clean
clone of commit 6adbcf2 (release 1.3's sources and layout of run 26, with
records and documents on top) with an empty build folder. It built release
1.0.1, release 1.2's and 1.3's sources and release 1.3's layout, and started
the sign-off command at about 22:27. From 00:25 the record run of release 1.4
(run 28) and a CI dry run shared the machine with it.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 2813 s
    PASS  mutants      2 of 2 items passed, 4119 s
            note: survivor 10, 19, 24, 28 (all) and 107 (control)
    PASS  routing      5 of 5 items passed, 4480 s
    Killed

The kernel's out-of-memory killer stopped the sign-off command at 11.6 GB
while its clock and constraint checks were still running: run 28's sign-off
command held 12.3 GB beside it, and the CI dry run's sign-off steps the rest of
the 47 GB. 24 checks had passed (lock, size, structure, crossings, design,
frozen, placement, equiv, coverage, rtl, grid, lvs, parasitics, electrical,
slack, corners, bench, macros, power, gatesim, drc, ir, mutants, routing), and
antenna and rebuilt were not applicable. The clocks, sdc and record checks gave
no verdict, so the run has none and release 1.3 is not released. The own
checks that followed (clock report, timing models, start-up) passed with run
26's figures, and the rest was stopped by hand, since release 1.4 supersedes
release 1.3.

Two sign-off commands and a CI dry run do not fit the machine's memory
together. A release run gets the machine alone, or at most a CI dry run beside
it.
