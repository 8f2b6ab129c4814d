.. ===========================================================================
.. first_placement.rst  record of the first full-size placement
.. ===========================================================================

==========================================
Run place-1: first synthesis and placement
==========================================

1. What was run
===============

``make place`` from a clean clone of commit 513402c, 8 threads, both levels
at full size: eight bank placements of one hardened ``l1d_bank`` and the top
with ``TLB_ENTRIES`` = 12. Scan flops are swapped in and chains are not yet
stitched. There is no clock tree, routing or sign-off in this run.

2. First synthesis
==================

The synthesis reports give these counts.

============= ============ ======= ============= =========================
Level         Cells        Flops   Clock gates   Cell area um2
============= ============ ======= ============= =========================
``l1d_bank``  12,544       2,737   133           1,810.0
``l1d``       37,076       4,477   70            4,544.2
============= ============ ======= ============= =========================

The bank is under the plan's 20,000 and the top is nearly twice its 20,000.
At 16 and 24 DTLB entries the top's quick count was 39,567 and 45,783 cells,
so 12 entries were chosen, the end of the accepted range nearest the plan.
The specification's planned sizes were corrected to these figures (review
rows R8 and R12).

3. Floorplan
============

The bank outline is (1,810.0 + 1,404) / 0.54 = 5,952 um2, drawn as 64.368 um
by 92.880 um (aspect 1.443). Its starting utilization is 53.8%, and 58.3%
after scan flops and taps. The die is 272.592 um by 233.820 um, with a strip
of 48 um and channels of 5.04 um.

.. code-block:: text

   macro u_data.u_sram_a.u_macro fakeram_256x64 at 0.216 50.592 MY
   macro u_data.u_sram_b.u_macro fakeram_256x64 at 47.432 50.592 R0
   macro u_bank4                l1d_bank at 0.000 0.000 MX
   check macros                 pass
   check supply pins            pass

4. Timing
=========

Both levels meet the placement target of -62 ps with room. The bank's worst
path starts at the B1 fill flag (``b1_fill``), which selects between the
request and fill tags for the shared compare and so drives 38 loads, and ends
at a prediction valid bit through the fill's own-way choice. The top's worst
path is stage T: the port's address register through the DTLB compare to the
DTLB miss slot's page.

.. code-block:: text

   l1d_bank  setup wns ss (ps)  24.0    hold wns ff (ps)  -11.1
   l1d       setup wns ss (ps)  50.8    hold wns ff (ps)    0.2
   l1d_bank  b1_fill -> u_pred.g_way[5].g_set[0].valid   arrival 1154.45   slack 23.98
   l1d       u_agu0.a_address[19] -> u_tlbmiss.slot_page[23]   arrival 1133.36

The bank's 24 ps is under the 60 ps that every stage was meant to keep. The
fill flag's fan-out is the first thing to cut if the clock tree takes the
margin.

5. Not checked
==============

Hold before the tree, routing, SLVT share (every cell is LVT so far), power
and IR drop were not run. The SRAM's timing rests on its typical-only
Liberty, so figures through it are estimates.
