Runs
====

Each row is one run of the flow or of a stage of it. Setup slack (WNS, TNS) is
at the slow corner and hold at the fast one unless the record says otherwise.
Figures before detailed routing rest on estimated parasitics. Area is the
standard-cell area from the flow's design area report, macros excluded, with the
utilization of the core (cells and macros) in brackets.

=====  ===================  =========  =======  =======  ========  ========  =========  =====================  ==================================
run    stage reached        WNS (ns)   TNS      hold     overflow  DRC       antenna    area (um2)             record
=====  ===================  =========  =======  =======  ========  ========  =========  =====================  ==================================
T1     synthesis, 4 and 8                                                                                      `trial-synthesis.rst`_
T2     placement, 4 lanes   +0.145     0        -0.28                                   516,034 (54%)          `trial-placement.rst`_
T3     clock tree (trial)   +0.05      0        +0.03                                                          `clock-tree.rst`_
=====  ===================  =========  =======  =======  ========  ========  =========  =====================  ==================================

.. _trial-synthesis.rst: trial-synthesis.rst
.. _trial-placement.rst: trial-placement.rst
.. _clock-tree.rst: clock-tree.rst
