.. ===========================================================================
.. runs.rst  table of flow runs
.. ===========================================================================

=================
Ossipee L1D runs
=================

1. Runs
=======

Each run was made from the commit named, with 8 threads for the bank and 6
for the top from run top-48 on (12 and 8 from route-4 and top-55), by
``make place`` unless the table says otherwise. Placement figures are at SS
with 5% OCV and 35 ps setup uncertainty, before the clock tree, so hold is
informative only there. Later stages give setup at SS and hold at FF with
propagated clocks. The runs are listed below.

============ ========== ============ ======== ======= ======== ======== ======== ===== ==========
Run          Commit     Level        Stage    WNS ps  TNS ps   Hold ps  Overflow DRC   Cell um2
============ ========== ============ ======== ======= ======== ======== ======== ===== ==========
place-1      513402c    ``l1d_bank`` placed   +24.0   0        -11.1    n/a      n/a   2,036.8
place-1      513402c    ``l1d``      placed   +50.8   0        +0.2     n/a      n/a   5,005.0
place-2      5fbbaac    ``l1d`` 24   placed   +26.0   0        -0.3     n/a      n/a   6,291.7
route-1      2fcfcee+   ``l1d_bank`` cts      +10.0   0        +10.0    n/a      n/a   2,347.5
route-1      2fcfcee+   ``l1d_bank`` grt      +4.2    0        +7.3     0        open  2,355.4
route-2      f935586+   ``l1d_bank`` grt      +10.2   0        +8.0     0        open  2,356.5
route-3      8927e70    ``l1d_bank`` drt      lost    lost     lost     0        0     n/a
top-48       41c0e9b+   ``l1d``      grt      -138.8  n/a      n/a      0        n/a   n/a
top-54       8927e70    ``l1d``      cts      +13.3   0        -19.7    n/a      n/a   5,303.3
top-54       8927e70    ``l1d``      grt      +9.0    0        +4.3     0        n/a   5,363.7
top-54       8927e70    ``l1d``      drt      -79.2   -3,691.7 -7.6     n/a      0     5,363.7
route-4      3b91dc7    ``l1d_bank`` grt      +5.7    0        +6.8     0        n/a   2,397.3
route-4      3b91dc7    ``l1d_bank`` drt      -14.2   -44.8    +5.2     n/a      0     2,397.3
route-4      2620684    ``l1d_bank`` eco      +39.8   0        +5.2     n/a      0     2,397.3
top-55       bdcb4f7    ``l1d``      cts      +24.0   0        +9.9     n/a      n/a   n/a
top-55       bdcb4f7    ``l1d``      grt      +41.4   0        +14.2    0        n/a   5,453.0
top-55       bdcb4f7    ``l1d``      drt      -48.3   -1,256.1 -9.1     n/a      0     5,453.0
top-55       c307f86    ``l1d``      eco      +5.9    0        -9.1     n/a      0     5,453.0
bank-corr-1  c16eec4    ``l1d_bank`` grt      +5.7    0        +6.8     0        n/a   2,397.3
bank-route-5 8cf0e5b    ``l1d_bank`` grt      +12.3   0        +6.9     0        n/a   2,401.0
bank-route-5 8cf0e5b    ``l1d_bank`` drt      -2.6    -2.6     +3.3     n/a      0     2,401.0
bank-route-5 0929772    ``l1d_bank`` eco      +34.7   0        +3.3     n/a      0     2,401.0
top-56       0929772    ``l1d``      cts      +12.8   0        +9.5     n/a      n/a   5,316.4
top-56       0929772    ``l1d``      grt      +32.4   0        +12.1    0        n/a   5,501.1
top-57       854c0e1    ``l1d``      drt      open    open     open     n/a      50    5,501.1
eco-bank-6   854c0e1    ``l1d_bank`` eco      +32.7   0        +3.9     n/a      0     2,376.0
top-58       535ea8a    ``l1d``      cts      +12.8   0        +9.5     n/a      n/a   5,316.4
top-58       535ea8a    ``l1d``      grt      +39.4   0        +13.1    0        n/a   5,479.3
top-58       535ea8a    ``l1d``      drt      -36.2   -1,074.7 -2.8     n/a      0     5,479.3
top-58       535ea8a    ``l1d``      eco      +10.5   0        -2.8     n/a      0     5,479.3
top-59       cdaa3ea+   ``l1d``      eco      -79.1   -253.8   -50.1    n/a      0     n/a
top-60       fb4ca20    ``l1d``      eco      +8.3    0        -7.3     n/a      0     5,494.1
top-61       b0c3a69    ``l1d``      cts      +11.6   0        +9.5     n/a      n/a   5,322.3
top-61       b0c3a69    ``l1d``      grt      +31.6   0        +7.1     0        n/a   5,413.9
top-61       b0c3a69    ``l1d``      drt      -50.2   -1,590.9 +5.9     n/a      0     5,413.9
top-61       b0c3a69    ``l1d``      eco      +11.8   0        +9.0     n/a      0     5,422.7
eco-top-61   b029113    ``l1d``      eco      -23.2   -23.2    -27.0    n/a      0     5,664.2
bank-route-6 792dbe0    ``l1d_bank`` grt      +5.5    0        +7.6     0        n/a   2,410.0
bank-route-6 792dbe0    ``l1d_bank`` drt      +9.0    0        +5.8     n/a      0     2,410.0
bank-route-6 792dbe0    ``l1d_bank`` eco      +9.0    0        +5.8     n/a      0     2,410.0
top-62       792dbe0    ``l1d``      eco      +8.5    0        +2.1     n/a      0     5,463.8
release-3    eb67175    ``l1d_bank`` cts      +11.6   0        +10.0    n/a      n/a   2,403.7
release-3    eb67175    ``l1d_bank`` grt      +5.5    0        +7.6     0        n/a   2,410.0
release-3    eb67175    ``l1d_bank`` drt      +9.0    0        +5.8     n/a      0     2,410.0
release-3    eb67175    ``l1d_bank`` eco      +49.0   0        +5.8     n/a      0     2,410.0
release-3    eb67175    bank change  eco      +54.6   0        +6.1     n/a      0     n/a
release-3    eb67175    ``l1d``      cts      +18.8   0        +10.0    n/a      n/a   5,346.4
release-3    eb67175    ``l1d``      grt      +41.4   0        +11.9    0        n/a   5,472.0
release-3    eb67175    ``l1d``      drt      -18.0   -30.9    -11.6    n/a      0     5,472.0
release-3    eb67175    ``l1d``      eco      -24.6   -33.3    +6.8     n/a      0     5,533.5
top-63       1e177d4    ``l1d``      cts      +15.6   0        +10.0    n/a      n/a   5,386.6
top-63       1e177d4    ``l1d``      grt      +19.8   0        +10.5    0        n/a   5,525.8
top-63       1e177d4    ``l1d``      drt      -38.5   -663.7   -10.2    n/a      0     5,525.8
top-63       1e177d4    ``l1d``      eco      +9.9    0        +8.9     n/a      0     5,597.2
top-64       6de1203    ``l1d``      eco      +15.2   0        +7.2     n/a      0     5,600.8
eco-top-64   6de1203    ``l1d``      eco      +12.3   0        +9.2     n/a      0     5,602.9
top-dens-1   6477fae+   ``l1d``      grt      +40.6   0        +7.4     0        n/a   5,605.1
release-4    3209aba    ``l1d_bank`` cts      +11.6   0        +10.0    n/a      n/a   2,403.7
release-4    3209aba    ``l1d_bank`` grt      +5.5    0        +7.6     0        n/a   2,410.0
release-4    3209aba    ``l1d_bank`` drt      +9.0    0        +5.8     n/a      0     2,410.0
release-4    3209aba    ``l1d_bank`` eco      +49.0   0        +5.8     n/a      0     2,410.0
release-4    3209aba    bank change  eco      +54.6   0        +6.1     n/a      0     n/a
release-4    3209aba    ``l1d``      cts      +15.6   0        +10.0    n/a      n/a   5,386.6
release-4    3209aba    ``l1d``      grt      +19.8   0        +10.5    0        n/a   5,525.8
release-4    3209aba    ``l1d``      drt      -38.5   -663.7   -10.2    n/a      0     5,525.8
release-4    3209aba    ``l1d``      eco      +15.2   0        +7.2     n/a      0     5,600.8
release-4    3209aba    top change   eco      +12.3   0        +9.2     n/a      0     5,602.9
top-dens-1   6477fae+   ``l1d``      drt      +1.8    0        -8.6     n/a      0     5,605.1
top-dens-1   6477fae+   ``l1d``      eco      +30.6   0        +3.2     n/a      0     5,673.7
bank-bal-1   4941fd4+   ``l1d_bank`` cts      +11.6   0        +10.0    n/a      n/a   2,403.7
release-5    744616a    ``l1d_bank`` cts      +11.6   0        +10.0    n/a      n/a   2,403.7
release-5    744616a    ``l1d_bank`` grt      +5.5    0        +7.6     0        n/a   2,410.0
release-5    744616a    ``l1d_bank`` drt      +9.0    0        +5.8     n/a      0     2,410.0
release-5    744616a    ``l1d_bank`` eco      +49.0   0        +5.8     n/a      0     2,410.0
release-5    7d8dfad    bank change  eco      +54.6   0        +6.1     n/a      0     n/a
release-5    7d8dfad    ``l1d``      cts      +15.5   0        +10.0    n/a      n/a   5,455.7
release-5    7d8dfad    ``l1d``      grt      +40.6   0        +14.6    0        n/a   5,594.2
release-5    7d8dfad    ``l1d``      drt      -0.0    -0.0     -9.1     n/a      0     5,594.2
release-5    7d8dfad    ``l1d``      eco      +13.3   0        +7.6     n/a      0     5,657.0
release-5    7d8dfad    top change   eco      +13.3   0        +7.6     n/a      0     5,657.0
release-6    dcc1da8    ``l1d``      cts      -3.1    -3.5     +9.8     n/a      n/a   5,486.1
release-6    dcc1da8    ``l1d``      grt      +42.0   0        +7.3     0        n/a   5,644.5
release-6    dcc1da8    ``l1d``      drt      +22.8   0        -13.0    n/a      0     5,644.5
release-6    dcc1da8    ``l1d``      eco      +28.6   0        +8.4     n/a      0     5,696.6
release-6    dcc1da8    top change   eco      +28.6   0        +8.4     n/a      0     5,696.6
============ ========== ============ ======== ======= ======== ======== ======== ===== ==========

Run ``place-1`` is recorded in ``first_placement.rst``. Run ``place-2`` is the
same flow with ``TOP_PARAMETERS=TLB_ENTRIES=24``, the top end of the accepted
DTLB range. Its worst path is again stage T, from an address register through
the DTLB compare to the miss slot's page, so stage T meets the placement
target at 12 and at 24 entries (review row R10).

Runs ``route-1`` and ``route-2`` take the bank through the clock tree and
routing (``make cts-l1d_bank`` to ``final-l1d_bank``), with the stages'
scripts not yet committed (``+`` after the commit); they are recorded in
``bank_route.rst``. Figures after the tree are at SS and FF with the
tree's propagated clocks, at global route on its parasitics. Route-1's
detailed route was stopped at 677 violations in its fourth pass; route-2
differs in the global-route layer adjustments and the RTL of f935586.

Runs ``route-3``, ``route-4``, ``top-48`` and ``top-54`` are recorded in
``first_pass.rst``. Route-3 reached 0 router violations, and its database was
lost to an error in the stage's report. The top runs read a bank view
written from the bank's global route, and top-48's setup figure is before
the global-route repair.

Run ``route-4`` was routed and taken through the ECO stage, and run
``top-55`` was built on its views; both are recorded in
``signoff_pass.rst``, with the whole sign-off runs made on them.

Run top-61 rebuilt the top from synthesis with the leaf span bound and
the static-port buffers, and run eco-top-61 is the late change at the top
on it; both are recorded in ``closure.rst``, section 7. Top-61's hold
figures are the flow's, whose port reference sign-off did not share
(section 7.3); eco-top-61's stage read it as sign-off does, and that run
failed (section 7.5).

Runs top-59 and top-60 are the top's ECO stage with buffers and a full
route on top-58's routed database, recorded in ``closure.rst``, section 6.
Top-59 ran a working-tree version of the stage that also moved clock leaf
drivers, which was not committed (``+``). Runs top-57, eco-bank-6 and top-58 are recorded in ``closure.rst``,
section 5: top-57 stopped with 50 router violations on the clock feed nets
after ten passes. Runs ``bank-corr-1``, ``bank-route-5`` and ``top-56`` were built from an
empty build folder and are recorded in ``correlation.rst`` and
``closure.rst``.

Run bank-route-6 is the bank of run release-1, a ``make signoff`` from a
clean clone of commit 792dbe0, with repair's fanout bound of 32; run
top-62 is the ECO stage of that commit on top-61's route, in the build
folder. Both are recorded in ``closure.rst``, section 8.

Run release-3 is a ``make signoff`` of a clean clone of commit eb67175
with an empty build folder, recorded in ``closure.rst``, section 10. Its
rows ``bank change`` are the late change on its closed bank. Run release-2
(commit a43c455) was lost with its machine before its top was routed
(``closure.rst``, section 9.4); its bank stages read as release-3's.

Run top-63 is the top alone, rebuilt from synthesis with 12 threads in a
clone of commit 1e177d4 whose build folder held release-3's bank and late
change on it, copied from that run: the bank's stages kept their stamps,
its ECO stage ran again with a byte-identical database, and only its
views were written again (now with the slew limit). It is recorded in
``closure.rst``, section 11. It is not a ``make signoff`` of a clean
clone.

Run top-64 is the top's ECO stage of commit 6de1203 (with its electrical
rounds) and the stages after it, run again in top-63's build folder on
top-63's routed database; the bank's ECO stage ran again there with a
byte-identical database. Run eco-top-64 is the late change at the top
on top-64 (``make eco-final-l1d eco-views-l1d`` in the same folder, on
release-3's bank after the change). Both are recorded in
``closure.rst``, section 12.

Run top-dens-1 is the top's stages from global placement to global
route of commit 6477fae with ``place_density`` 0.45 (the ``+``), from
top-63's floorplan in a scratch folder (``closure.rst``, section 12.7).
Run release-4 is a ``make signoff`` of a clean clone of commit 3209aba
with an empty build folder, run in three parts in the same build folder
and finished at commit 5ae64de (``closure.rst``, section 13). Every stage
output it wrote repeats top-63's, top-64's, eco-top-64's and release-3's
bank's, so its rows read as theirs. Run top-dens-1 was taken on through the
detailed route and the ECO stage at 8 threads (section 14.3). Run bank-bal-1 is the bank's
tree stage of commit 4941fd4 with the tree builder's ``-balance_levels``
(the ``+``) at 4 threads on release-4's placement, which wrote the same
database as release-4 (section 14.2).

Run release-5 is a ``make signoff`` of a clean clone with an empty build
folder on a new machine of the same kind (``closure.rst``, section 15).
Its bank stages were built at commit 744616a in the same clone, whose
bank inputs equal commit 7d8dfad's, and every other stage and every
sign-off run at 7d8dfad. The top is placed at a density of 0.45. Its bank
rows repeat release-4's.

Run release-6 is a ``make signoff`` of a clean clone of commit dcc1da8 in
a copy of release-5's build folder (``closure.rst``, section 16). Every
bank stage was kept, so the bank's rows are release-5's, and the top was
laid out again from synthesis.

Run release-7 is a ``make signoff`` of a clean clone of commit d9a4702 in
a copy of release-6's build folder (``closure.rst``, section 17). Every
flow stage was kept, so its layout is release-6's and it has no rows of
its own. Its sign-off runs and own checks ran again.

Run release-8 is a ``make signoff`` at commit a9a3bdc in release-7's
clone and build folder (``closure.rst``, section 17.6). It kept every
flow stage again and has no rows of its own.
