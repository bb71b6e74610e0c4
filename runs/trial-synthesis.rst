Trial synthesis at four and eight lanes
=======================================

The RTL was synthesized by the flow's Yosys step (``ABC_AREA = 1``, hierarchy
kept) at both legal values of ``LANES``, and the cells of each netlist were
counted by unit with ``make count-cells``. Logic cells leave out buffers and
tie cells, which is how the cell estimates and the choice of ``LANES`` count
them (design review finding R9).

Cells by unit
-------------

====================================================  ========  ===============  ===============
unit                                                  estimate  logic, 4 lanes   logic, 8 lanes
====================================================  ========  ===============  ===============
lanes (``dbf_lane``)                                  18,000    12,604           25,128
CORDIC and calibration (``dbf_mc``, ``dbf_cal``)      6,500     12,217           12,210
corner turn (``dbf_ctb``)                             3,000     893              883
input, configuration and control                      4,500     1,513            1,513
steering store (``dbf_coef``)                         300       441              235
output (``dbf_out``)                                  1,800     2,239            2,768
wrappers and top level                                          96               109
total                                                 32,000    30,003           42,846
====================================================  ========  ===============  ===============

Input, configuration and control are ``dbf_in``, ``dbf_cfg`` and ``dbf_ctrl``.

The calibration multiply alone is 7,995 cells, so CORDIC and calibration come
out at almost twice their estimate. The lanes are smaller than estimated, but
eight of them still put the block 34% over the 32,000 cells. At four lanes the
block is 6% under the estimate and a frame takes 15.8 ms, so the block is built
at four lanes.

Buffers and ties
----------------

Synthesis leaves few ties, because Yosys shares one tie cell between all loads
of a constant. The floorplan step gives every load a tie of its own, and
placement adds repair buffers:

========================  ===============  ===============
cells                     4 lanes          8 lanes
========================  ===============  ===============
logic                     30,003           42,846
buffers after synthesis   1,361            1,826
ties after synthesis      27               31
buffers after placement   2,465            2,885
ties after placement      3,807            4,874
flops                     3,386            4,454
========================  ===============  ===============

At four lanes the placed design holds 3,807 ties against the plan's
estimate of about 5,000.
