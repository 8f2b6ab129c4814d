.. ===========================================================================
.. runs.rst  table of flow runs
.. ===========================================================================

=================
Ossipee L1D runs
=================

1. Runs
=======

Each run was made from a clean clone of the commit named, with 8 threads, by
``make place`` unless the table says otherwise. Placement figures are at SS
with 5% OCV and 35 ps setup uncertainty, before the clock tree, so hold is
informative only. No run has reached global routing, so overflow and DRC
counts do not exist yet. The runs are listed below.

============ ========== ============ ======== ======= ======== ======== ======== ===== ==========
Run          Commit     Level        Stage    WNS ps  TNS ps   Hold ps  Overflow DRC   Cell um2
============ ========== ============ ======== ======= ======== ======== ======== ===== ==========
place-1      513402c    ``l1d_bank`` placed   +24.0   0        -11.1    n/a      n/a   2,036.8
place-1      513402c    ``l1d``      placed   +50.8   0        +0.2     n/a      n/a   5,005.0
place-2      5fbbaac    ``l1d`` 24   placed   +26.0   0        -0.3     n/a      n/a   6,291.7
============ ========== ============ ======== ======= ======== ======== ======== ===== ==========

Run ``place-1`` is recorded in ``first_placement.rst``. Run ``place-2`` is the
same flow with ``TOP_PARAMETERS=TLB_ENTRIES=24``, the top end of the accepted
DTLB range. Its worst path is again stage T, from an address register through
the DTLB compare to the miss slot's page, so stage T meets the placement
target at 12 and at 24 entries (review row R10).
