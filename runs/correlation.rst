.. ===========================================================================
.. correlation.rst  global-route estimate against extraction
.. ===========================================================================

=====================================
Wire RC: global route and extraction
=====================================

1. Run
======

The bank was rebuilt from synthesis with the flow of commit c16eec4 (run
bank-corr-1). Its global route reproduced route-4 exactly (setup +5.7 ps at
SS, hold +6.8 ps at FF, 2,397.3 um2). A copy of that database was routed
in detail for two router passes on 12 threads (910 violations left, every
net routed) and extracted with the kit's rules, which are also the rules
that sign-off extracts with at every corner. ``make rc-correlation``
(``scripts/rc_correlation.tcl`` and ``scripts/rc_correlation.py``) compared
the global route's estimate with the extraction on all 16,561 nets. On this
copy setup fell from +5.7 to -8.6 ps and hold from +6.8 to +4.6 ps.

2. By layer
===========

The table gives each layer's signal wire length in the global route's
guides and in the detailed route, the estimate's capacitance per um of
guide, a least-squares fit of the extracted wire capacitance and resistance
per um of routed wire over 15,780 signal nets, and the kit's values that
the flow's estimate uses.

===== ======== ======== ====== ======== ======== ======== ======== ========
Layer Guide um Routed   Ratio  C est    C fit    C kit    R fit    R kit
                 um            fF/um    fF/um    fF/um    kOhm/um  kOhm/um
===== ======== ======== ====== ======== ======== ======== ======== ========
M2    21,083   17,077   0.81   0.269    0.210    0.185    0.030    0.046
M3    34,803   36,927   1.06   0.162    0.158    0.154    0.031    0.036
M4    16,607   20,907   1.26   0.189    0.186    0.189    0.018    0.020
M5    20,898   20,913   1.00   0.172    0.177    0.172    0.019    0.019
===== ======== ======== ====== ======== ======== ======== ======== ========

Extracted resistance is linear in routed length per layer (0.3% residual).
The kit's capacitance is within 3% of the fit on M3 to M5, and the fit
explains the extracted capacitance no better than the kit's values do (RMS
residual 25.9% against 27.5%), because coupling, not the area term, makes
the spread. Where the kit's values differ (M2 resistance 55% high, M2
capacitance in the estimate 28% high), they are pessimistic. New layer
values would therefore not bring the estimate closer, and the flow keeps
the kit's.

3. By net
=========

The difference lies in a few nets. The table compares extraction with the
estimate on the nets of the 300 worst setup paths and on the 300 nets with
the slowest sink.

============== ========== ========== ========== =========== ===========
Nets           Quantity   Ratio      Ratio      Delta       Delta
                          median     90%        median      90%
============== ========== ========== ========== =========== ===========
setup paths    wire delay 0.95       1.31       -0.02 ps    +0.63 ps
setup paths    sink slew  0.98       1.07       -0.85 ps    +4.21 ps
slowest sinks  wire delay 1.18       1.45       +2.69 ps    +13.02 ps
slowest sinks  sink slew  1.03       1.17       +4.35 ps    +26.69 ps
============== ========== ========== ========== =========== ===========

The high-fanout, long nets are the ones that extraction reads slower: the
detailed router moves wire from M2 onto M4 (1.26 times the guide length),
away from the guides. Their sink slew grows by up to 27 ps, which is what
turned the scan enable's slew into a miss, and their extra wire delay
falls on the setup paths that they join.

4. What the flow takes from it
==============================

Electrical repair at every stage aims 20% inside the slew and capacitance
limits (64 ps of the 320 ps slew limit, over twice the 90th percentile
above). The scan enable is built as a bounded tree before the clock tree.
Setup and hold margins at global route stay as the setup files give them,
and the ECO stage mends what extraction still finds. The top has no such
comparison yet: its long nets use M6 and M7, which the bank lacks, and
``make rc-correlation LEVEL=l1d`` is to be run on its routed database.

5. The top
==========

The same comparison on the top of run release-1 (commit 792dbe0, built
on bank-route-6's views), between its global route and its detailed
route with the kit's extraction, on all 44,006 nets (the tool's tables,
run on the clean run's databases from a separate folder):

===== ======== ======== ====== ======== ======== ======== ======== ========
Layer Guide um Routed   Ratio  C est    C fit    C kit    R fit    R kit
                 um            fF/um    fF/um    fF/um    kOhm/um  kOhm/um
===== ======== ======== ====== ======== ======== ======== ======== ========
M2    79,429   68,405   0.86   0.212    0.186    0.185    0.030    0.046
M3    112,435  116,174  1.03   0.169    0.190    0.154    0.031    0.036
M4    120,033  132,651  1.11   0.191    0.223    0.189    0.018    0.020
M5    89,775   94,162   1.05   0.171    0.172    0.172    0.019    0.019
M6    90,410   93,350   1.03   0.177    0.220    0.176    0.012    0.012
M7    96,181   96,789   1.01   0.148    0.143    0.147    0.013    0.013
===== ======== ======== ====== ======== ======== ======== ======== ========

Unlike the bank's, the top's extracted capacitance per um lies well
above the kit's values on M3 (+24%), M4 (+18%) and M6 (+25%), the layers
that carry its long nets, and the fit explains the extracted wire
capacitance better than the kit's values do (RMS residual 38.3% against
49.9% of the mean). Resistance is linear in length, within 0.2%.

============== ========== ========== ========== =========== ===========
Nets           Quantity   Ratio      Ratio      Delta       Delta
                          median     90%        median      90%
============== ========== ========== ========== =========== ===========
setup paths    wire delay 0.95       1.47       -0.01 ps    +1.82 ps
setup paths    sink slew  1.00       1.16       +0.01 ps    +13.82 ps
slowest sinks  wire delay 1.15       1.52       +7.58 ps    +28.18 ps
slowest sinks  sink slew  1.10       1.32       +32.42 ps   +80.40 ps
============== ========== ========== ========== =========== ===========

(1,561 nets on the worst setup paths and 349 with the slowest sinks.)
Setup fell from +41.8 ps at global route to -91.8 ps on the extraction,
and hold from +8.7 to -9.8 ps; the ECO stage then took 740 cells to SLVT.
The slowest sinks' slew grows by up to 80 ps at the 90th percentile,
over the 64 ps that the 20% repair margin keeps. The top's estimate
therefore needs the fitted capacitance on M3, M4 and M6, which the flow
does not yet set.
