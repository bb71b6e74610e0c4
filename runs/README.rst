Runs
====

Each row is one run of the flow or of a stage of it. Setup slack (WNS, TNS) is
at the slow corner and hold at the fast one unless the record says otherwise.
Figures before detailed routing rest on estimated parasitics. Area is the
standard-cell area without fill, with the utilization of the core by cells and
macros in brackets. Figures of a run with a sign-off are sign-off's own. Where no whole sign-off
ran, DRC is the detailed router's count.

=====  ======================  =========  =======  =======  ========  ========  =========  =====================  ==================================
run    stage reached           WNS (ns)   TNS      hold     overflow  DRC       antenna    area (um2)             record
=====  ======================  =========  =======  =======  ========  ========  =========  =====================  ==================================
T1     synthesis, 4 and 8                                                                                         `trial-synthesis.rst`_
T2     placement, 4 lanes      +0.145     0        -0.28                                   516,034 (54.3%)        `trial-placement.rst`_
T3     clock tree (trial)      +0.05      0        +0.03                                                          `clock-tree.rst`_
1      GDS, sign-off           -0.886     -18.94   +0.002   0         0         0          575,533 (57.4%)        `run-1.rst`_
2      GDS, timing only        -0.291     -1.168   -0.055   0         0         0          579,858 (57.6%)        `run-2.rst`_
3      GDS, sign-off           -0.355     -1.521   +0.012   0         0         0          582,618 (57.8%)        `run-3.rst`_
4      GDS, sign-off           +0.024     0        +0.057   0         0         0          587,359 (58.0%)        `run-4.rst`_
5      stopped at routing                                                                                         `run-4.rst`_
6      stopped at routing                                                                                         `run-4.rst`_
7      GDS, timing only        -0.651     -16.5    +0.056   0         0         0          590,919 (58.2%)        `run-7.rst`_
E4     ECO on run 4            +0.031     0        +0.061   0         0         0          587,413 (58.0%)        `eco-run4.rst`_
8      GDS, timing only        +0.551     0        +0.023   0         0         0          620,543 (59.8%)        `run-8.rst`_
9      GDS, timing only        +0.734     0        +0.087   0         0         0          594,566 (58.4%)        `run-9.rst`_
R1     release, sign-off       +0.734     0        +0.087   0         0         0          594,566 (58.4%)        README
H1     hand-off views, R1                                                                                         `handoff-models.rst`_
R2     release 1.0.1           +0.737     0        +0.086   0         0         0          594,615 (58.4%)        `release-1.0.1.rst`_
H2     hand-off views, R2                                                                                         `handoff-models.rst`_
P1     power baseline, R2                                                                                         `power-baseline.rst`_
C1     clock tree, trial       +0.556     0        +0.032   0         0         0          562,531 (56.7%)        `clock-power-trials.rst`_
C2     clock tree, trial                                                                                          `clock-power-trials.rst`_
C3     clock tree, trial       +0.649     0        +0.045   0         0         0          556,335 (56.4%)        `clock-power-trials.rst`_
10     GDS, sign-off           +0.235     0        +0.019   0         0         0          556,476 (56.4%)        `clock-power-trials.rst`_
11     record, 1.1             +0.235     0        +0.019   0         0         0          556,547 (56.4%)        `release-1.1.rst`_
R3     release 1.1             +0.235     0        +0.019   0         0         0          556,547 (56.4%)        `release-1.1.rst`_
K1     clock tree report, 1.1                                                                                     `clock-tree-1.1.rst`_
D1-11  clock tree, trials                                                                                         `clock-tree-trials.rst`_
12     GDS, timing only        +0.594     0        +0.081   0         0         0          542,966 (55.7%)        `clock-tree-trials.rst`_
13     record, 1.2, rejected   +0.798     0        +0.056   0         0         0          538,928 (55.5%)        `release-1.2.rst`_
14     stopped in the ECO                                                                                         `release-1.2.rst`_
15     record, 1.2             +0.798     0        +0.056   0         0         0          538,904 (55.5%)        `release-1.2.rst`_
R4     release 1.2             +0.798     0        +0.056   0         0         0          538,904 (55.5%)        `release-1.2.rst`_
P1     placement, dbf8                                                                                            `trial-placement-dbf8.rst`_
P2     global routing, dbf8    +0.09      0                 6                                                     `trial-placement-dbf8.rst`_
P3-4   global placement, dbf8                                                                                     `trial-placement-dbf8.rst`_
P5     detailed routing, dbf8  +0.30      0        +0.08    0                                                     `trial-placement-dbf8.rst`_
P6     global routing, dbf8    +0.33      0                 0                                                     `trial-placement-dbf8.rst`_
8-1    GDS, sign-off, dbf8     +0.598     0        +0.085   0         0         0          737,920 (55.5%)        `dbf8-1.0.rst`_
8-2    stopped at placement                                                                                       `dbf8-1.0.rst`_
8-3    stopped in the ECO                                                                                         `dbf8-1.0.rst`_
8-4    record, dbf8            +0.513     0        +0.066   0         0         0          737,349 (55.5%)        `dbf8-1.0.rst`_
R8     release, dbf8           +0.513     0        +0.066   0         0         0          737,349 (55.5%)        `dbf8-1.0.rst`_
8-5    ECO, timing, dbf8       +0.513     0        +0.068             0         0          737,523 (55.5%)        `dbf8-1.0.rst`_
8-6    record, dbf8            +0.513     0        +0.068   0         0         0          737,523 (55.5%)        `dbf8-1.0.rst`_
R8b    release, dbf8           +0.513     0        +0.068   0         0         0          737,523 (55.5%)        `dbf8-1.0.rst`_
G1     goals only, dbf8                                                                                           `dbf8-1.0.rst`_
R8c    release, dbf8           +0.513     0        +0.068   0         0         0          737,523 (55.5%)        `dbf8-1.0.rst`_
8-7    record, dbf8            +0.513     0        +0.068   0         0         0          737,523 (55.5%)        `dbf8-1.0.rst`_
R8d    release, dbf8           +0.513     0        +0.068   0         0         0          737,523 (55.5%)        `dbf8-1.0.rst`_
R8e    release 1.0, dbf8       +0.513     0        +0.068   0         0         0          737,523 (55.5%)        `dbf8-1.0.rst`_
B      GDS, 1.2 rebuild        +0.798     0        +0.052   0                              538,904 (55.5%)        `release-1.3.rst`_
16     GDS, sign-off, trial    +0.715     0        +0.096   0         0         0          527,390 (54.9%)        `release-1.3.rst`_
17     stopped in the ECO                                                                                         `release-1.3.rst`_
18     GDS, timing only        +0.696     0        +0.090   0                              526,920 (54.8%)        `release-1.3.rst`_
19     ECO, timing only        +0.712     0        +0.073   0                                                     `release-1.3.rst`_
20     record, 1.3             +0.696     0        +0.090   0         0         0          526,920 (54.8%)        `release-1.3.rst`_
R5     release 1.3, FAIL       +0.696     0        +0.090   0         0         0          526,920 (54.8%)        `release-1.3.rst`_
21     ECO, no spares, lost    +0.721                                                                             `release-1.3.rst`_
22     ECO, 1.3 rebuild        +0.689     0        +0.090   0                              526,920 (54.8%)        `release-1.3.rst`_
23     ECO skew, sign-off      +0.791     0        +0.091   0         0         0          527,352 (54.9%)        `release-1.3.rst`_
24     record, 1.3             +0.791     0        +0.091   0         0         0          527,352 (54.9%)        `release-1.3.rst`_
R6     release 1.3             +0.791     0        +0.091   0         0         0          527,352 (54.9%)        `release-1.3.rst`_
8-8    ECO, dbf8, 1.3 flow                                                                                        `release-1.3.rst`_
25     GDS, sign-off, trial    +0.837     0        +0.097   0         0         0          526,508 (54.8%)        `release-1.4.rst`_
27     stopped in the ECO      +0.735                                                                             `release-1.4.rst`_
28     stopped in the ECO      +0.735                                                                             `release-1.4.rst`_
29     GDS, sign-off           +0.808     0        +0.095   0         0         0          526,232 (54.8%)        `release-1.4.rst`_
30     record, 1.4             +0.808     0        +0.095   0         0         0          526,232 (54.8%)        `release-1.4.rst`_
R7     release 1.4             +0.808     0        +0.095   0         0         0          526,232 (54.8%)        `release-1.4.rst`_
8-9    GDS, sign-off, dbf8     +0.462     0        +0.083   0         0         0          740,638 (55.6%)        `release-1.4.rst`_
8-9s   ECO, skew, dbf8         +0.663              +0.083                                                         `release-1.4.rst`_
8-10   record, dbf8 1.1        +0.754     0        +0.074   0         0         0          740,957 (55.6%)        `release-1.4.rst`_
R8f    release, dbf8 1.1       +0.754     0        +0.074   0         0         0          740,957 (55.6%)        `release-1.4.rst`_
31     stopped in the ECO      +0.708                                                                             `release-1.5.rst`_
32     record, ties FAIL       +0.826     0        +0.093   0         0         0          528,527 (54.9%)        `release-1.5.rst`_
33     record, 1.5             +0.826     0        +0.093   0         0         0          528,542 (54.9%)        `release-1.5.rst`_
R9     release 1.5             +0.826     0        +0.093   0         0         0          528,542 (54.9%)        `release-1.5.rst`_
34     record, 1.6             +0.829     0        +0.095   0         0         0          529,964 (55.0%)        `release-1.6.rst`_
R10    release 1.6             +0.829     0        +0.095   0         0         0          529,964 (55.0%)        `release-1.6.rst`_
8-11   stopped in the ECO      +0.85                                                                              `release-1.5.rst`_
8-12   GDS, sign-off, dbf8     +0.855     0        +0.060   0         0         0          740,809 (55.6%)        `release-1.5.rst`_
8-13   record, dbf8 1.2        +0.855     0        +0.060   0         0         0          740,809 (55.6%)        `release-1.5.rst`_
8-14   record, dbf8 1.3        +0.528     0        +0.077   0         0         0          737,486 (55.5%)        `release-1.6.rst`_
R8g    release, dbf8 1.3       +0.528     0        +0.077   0         0         0          737,486 (55.5%)        `release-1.6.rst`_
=====  ======================  =========  =======  =======  ========  ========  =========  =====================  ==================================

.. _trial-synthesis.rst: trial-synthesis.rst
.. _trial-placement.rst: trial-placement.rst
.. _clock-tree.rst: clock-tree.rst
.. _run-1.rst: run-1.rst
.. _run-2.rst: run-2.rst
.. _run-3.rst: run-3.rst
.. _run-4.rst: run-4.rst
.. _run-7.rst: run-7.rst
.. _eco-run4.rst: eco-run4.rst
.. _run-8.rst: run-8.rst
.. _run-9.rst: run-9.rst
.. _handoff-models.rst: handoff-models.rst
.. _release-1.0.1.rst: release-1.0.1.rst
.. _power-baseline.rst: power-baseline.rst
.. _clock-power-trials.rst: clock-power-trials.rst
.. _release-1.1.rst: release-1.1.rst
.. _clock-tree-1.1.rst: clock-tree-1.1.rst
.. _clock-tree-trials.rst: clock-tree-trials.rst
.. _release-1.2.rst: release-1.2.rst
.. _trial-placement-dbf8.rst: trial-placement-dbf8.rst
.. _dbf8-1.0.rst: dbf8-1.0.rst
.. _release-1.3.rst: release-1.3.rst
.. _release-1.4.rst: release-1.4.rst
.. _release-1.5.rst: release-1.5.rst
.. _release-1.6.rst: release-1.6.rst
