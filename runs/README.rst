Runs
====

Each run that decided something has a record here. Slack is the worst setup
slack on ``clk_root`` at SS in the functional mode and hold the worst hold
slack over both corners, in ps. Routed figures are the router's own after its
repair rounds on extracted wires, and sign-off's figures are in the records.
Overflow is counted against the real track capacity after global routing.
Area is the standard-cell and macro area from the router's report. "n/a"
marks a figure whose log was not kept.

===== ========== ======================================= ========== ====== ====== ===== ======== ===== ========
Run   Commit     Change                                  Stage      WNS    TNS    Hold  Overflow DRC   Area
                                                                                                       (um2)
===== ========== ======================================= ========== ====== ====== ===== ======== ===== ========
01    d3bb891    trial synthesis at 16, 32, 48 pairs     synthesis  +8 est 0      n/a   n/a      n/a   25,687
02-1  n/a        first tree and route                    GDS        met    0      -7.6  n/a      0     n/a
02-3  n/a        hold margin for the shift mode          GDS        +46.8  0      +3.0  n/a      0     29,771
03-A  6feb781    power grid at half the strap pitches    GDS        +31.9  0      +5.9  n/a      0     30,988
03-B  6feb781    grid halved on M7 to M9 only            GDS        +22.3  0      +5.9  n/a      0     31,037
03-C  1e7c8ba-   gearbox read queue                      GDS        +39.9  0      n/a   n/a      0     31,499
04-D  1e7c8ba-   queue loads, W gates in slices          GDS        +44.6  0      n/a   n/a      0     n/a
04-E  1e7c8ba-   chain ends, cfg reset root copy         GDS        +48.5  0      n/a   n/a      0     n/a
04-F  c8e05ed    buffers in front of crossing gates      GDS        +21.8  0      +9.1  0        0     31,521
05    cf9a8ac    sweep read at its registered location   placement  -10.1  -18.5  n/a   n/a      n/a   n/a
06    33b62a7    whole sign-off run                      sign-off   +26.8  0      +0.9  0        0     31,693
07-A  9065ad1    16 pairs, functional ECO round only     GDS        +12.4  0      +10.5 n/a      n/a   n/a
07-B  9065ad1+   shift hold round after, delay cells     GDS        -18.0  -30.1  +13.6 n/a      n/a   n/a
07-C  9065ad1+   shift hold round after, plain buffers   GDS        -1.9   -1.9   +11.4 n/a      n/a   n/a
07-D  5e30e38    shift hold round first                  GDS        +6.9   0      +11.4 n/a      0     31,178
07-E  e6423d2    matching core gated                     GDS        +20.2  0      +10.3 n/a      0     31,105
07-F  e6423d2+   crossing-gate budget 60 ps              GDS        +20.4  0      +10.1 n/a      0     31,207
07-G  1604bfd    crossing-gate budgets by clock          GDS        +18.9  0      +10.0 n/a      0     31,143
08    33b62a7    constraint audit alone on run 06        sign-off   n/a    n/a    n/a   n/a      n/a   n/a
09    fbf511c    whole sign-off, release 1.0             sign-off   +32.0  0      +2.5  0        0     30,948
10    01479f1    release run of release 1.0.1            sign-off   +32.0  0      +2.5  0        0     30,948
11    2d4b785    release 1.1 ECO, record                 sign-off   +32.0  0      +4.3  0        0     n/a
12    d7031b5    release run of release 1.1              sign-off   +32.0  0      +4.3  0        0     n/a
13    a73eaf4    release 1.1's layout at 0.833 ns        sign-off   -69.8  -45800 +4.3  n/a      n/a   n/a
14    bd1c85c    grade resynthesized, SLVT in repair     GDS        -22.1  -58.2  +10.4 n/a      0     30,992
15-A  b9029be    useful skew on the log's count, gates   GDS        +19.0  0      +10.7 n/a      0     n/a
15-B  e976a65    release 1.0.1's pins                    GDS        +13.7  0      +8.9  n/a      0     n/a
15-C  0e8a384    useful skew in a 70 ps skew budget      GDS        +1.9   0      +8.7  35       0     n/a
15-D  e8cb8b8    ECO: pin buffer, slew with scan_en free GDS        +28.4  0      +8.7  35       0     31,043
15-E  e8cb8b8    record run of the grade                 sign-off   +27.6  0      +7.9  n/a      0     n/a
16    1ab70f6    release run of release 2.0              sign-off   +27.6  0      +7.9  n/a      0     n/a
17    1ab70f6    release 1.1 signed off again            sign-off   +32.0  0      +4.3  0        0     n/a
18    1ab70f6    release 2.0's power by class            analysis   n/a    n/a    n/a   n/a      n/a   n/a
19-1  91b4601    2.1: gates inferred by synthesis        power      +10.2  0      n/a   n/a      n/a   n/a
19-F  91b4601+   leaf slew aim, power-priced placement   power      +9.8   0      +9.9  n/a      n/a   n/a
19-I  91b4601+   leaf slew aim, spare cells              power      +28.4  0      +8.4  n/a      n/a   n/a
19-H  91b4601+   I, synthesis power weight 5             power      +34.6  0      +10.7 n/a      n/a   n/a
19-3  180774e    RTL gates, threshold voltage by slack   power      -0.4   -0.4   +9.3  n/a      n/a   n/a
19-8  cefab7f    smaller divergence log gates in ECO     GDS        +13.4  0      +9.0  n/a      n/a   n/a
20    cefab7f    whole sign-off of release 2.1 (lp8)     sign-off   +10.4  0      +3.5  n/a      0     n/a
21    6933804    floorplan check's utilization item      placement  n/a    n/a    n/a   n/a      n/a   26,219
22    315d6d0    defect runs on release 1.1's RTL        bench      n/a    n/a    n/a   n/a      n/a   n/a
23-A  315d6d0-   release 1.2, first stall rule only      GDS        +20.0  0      +3.3  n/a      n/a   n/a
23-B  315d6d0-   release 1.2, lowest-count rule          GDS        +10.9  0      +10.7 n/a      n/a   n/a
23-C  315d6d0    fenced pairs out of the rule            GDS        +24.3  0      +10.2 14       0     31,181
23    b371370    record run of release 1.2               sign-off   +29.3  0      +7.2  14       0     n/a
24    8510d28    reserve runs, three stall rules         RTL sim    n/a    n/a    n/a   n/a      n/a   n/a
25    8510d28    release run of release 1.2              sign-off   +29.3  0      +7.2  14       0     n/a
26-C  7800046    release 1.3: margin and turns           GDS        +25.2  0      +9.5  19       0     n/a
26    7800046    record run of release 1.3               sign-off   +19.9  0      +9.0  19       0     n/a
27    6adbcf2    release run of release 1.3, stopped     sign-off   n/a    n/a    n/a   19       n/a   n/a
28-E  8051515    release 1.4: limit, held turn, records  GDS        +28.6  0      +10.4 n/a      0     n/a
28    8051515    record run of release 1.4               sign-off   +35.5  0      +3.4  n/a      0     n/a
===== ========== ======================================= ========== ====== ====== ===== ======== ===== ========

Layouts C, D and E were built from the working tree on the way to commit
1e7c8ba and c8e05ed, and are marked ``1e7c8ba-``. Layouts 07-B, 07-C and 07-F
were built from the working tree on top of the named commit, marked ``+``. From
run 07 on, hold is the flow's functional hold at FF; shift hold is in the
records. For the sign-off runs 09 to 11, slack and hold are sign-off's own
(hold over both modes), and area is the router's, which run 11's ECO stage
does not report. From run 13 on (speed grade 9600, 0.833 ns), WNS and TNS
are the worst setup slack and its total over all clocks at SS, since the
grade's last misses were in clk_cfg; the 15-runs' overflow is the router's
count after global routing (tracks over capacity on 35 gcell edges, none short
of tracks), and the figures of runs 15-E to 17 are sign-off's own. The
``power`` rows of run 19 are routed layouts of release 2.1 whose standard-cell
power the sign-off command measured alone (``--only power,goals``); their
slack and hold are the flow's final figures, and ``+`` marks block settings
changed in a scratch copy.

======================================== ==============================
Record                                   Runs
======================================== ==============================
``01-trial-synthesis.rst``               01
``02-first-routes.rst``                  02
``03-grid-and-read-queue.rst``           03-A, 03-B, 03-C
``04-crossing-gates.rst``                04-D, 04-E, 04-F
``05-sweep-read.rst``                    05
``06-whole-signoff.rst``                 06
``07-core-gating-and-shift-hold.rst``    07-A to 07-G
``08-constraint-audit.rst``              08
``09-release-signoff.rst``               09
``10-release-1.0.1.rst``                 10
``11-release-1.1-eco.rst``               11
``12-release-1.1.rst``                   12
``13-grade-9600-start.rst``              13
``14-grade-9600-resynthesis.rst``        14
``15-grade-9600-closure.rst``            15-A to 15-E
``16-release-2.0.rst``                   16
``17-release-1.1-at-2.0.rst``            17
``18-release-2.0-power.rst``             18
``19-release-2.1-recovery.rst``          19-1 to 19-8
``20-release-2.1-whole-signoff.rst``     20
``21-floorplan-utilization.rst``         21
``22-release-1.1-defect-runs.rst``       22
``23-release-1.2.rst``                   23-A to 23-C, 23
``24-release-1.2-reserve.rst``           24
``25-release-1.2-release.rst``           25
``26-release-1.3.rst``                   26-C, 26
``27-release-1.3-release-run.rst``       27
``28-release-1.4.rst``                   28-E, 28
======================================== ==============================

``signoff.csv`` holds the main figures of each sign-off configuration,
written by the sign-off command under ``SIGNOFF_FLAGS=--record``: run 09's for
release 1.0 (``adrift_rec``), which run 10 matched, and run 11's for
release 1.1 (``adrift_rec-eco``), and run 15-E's for speed grade 9600
(``adrift_rec_9600``), and run 23's for release 1.2 (``adrift_rec_1_2``),
which run 25 matched, run 26's for release 1.3 (``adrift_rec_1_3``) and run
28's for release 1.4 (``adrift_rec_1_4``). Later whole runs are
compared with it, and a change that moves the figures renews it the same way,
before the release run.
