.. ===========================================================================
.. design_review.rst  faults found in the plan and their cover
.. ===========================================================================

==========================
Ossipee L1D design review
==========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same material.
Each finding below is a failing case worked through the plan, with its fix and
the test or run that covers it. Bench runs are named by their plusargs
(``test=predict`` and so on), and runs of the flow by their records in
``runs/``.

==== ============================================ ======== ================================== ===============================
ID   Failing case                                 Severity Fix                                Cover
==== ============================================ ======== ================================== ===============================
R1   Two lines of one set with one hash, or two   high     16-cycle retrain hold per set      ``test=predict`` (colliding
     virtual addresses of one line, retrain each                                          lines, synonyms), pipeline
     other at a fixed phase, and neither load                                             model
     completes
R2   A fill of a line whose hash another way of   high     the last beat clears every other   ``test=predict`` (colliding
     the set holds leaves two ways predicting,             way with its hash; fill wins over  fill), one-hot assertion in
     so a one-hot select returns another way's             a retrain at the same edge         ``l1d_bank_pred``
     data
R3   The miss entry is freed at the last beat,    high     entry marked filled and kept       ``test=misses`` (hot line
     so loads that read the old tags enter the             until the last beat has passed W;  across its fill), message
     line again and refetch a hot line                     a miss on a filled entry replays   model
R4   A fill's way needs the tag compare, which    medium   way chosen in B1 from a compare    ``test=misses`` (fill of a
     ends after the first write edge                       of the fill tag, written at B2     valid line), bank placement
R5   A synchronous reset does not reach gated     high     registered reset ORed into every   ``test=reset_core``, gate
     registers, so the first load can hit                  gate enable; minimum reset length  simulation from random starts
     garbage                                               covers every stage
R6   A fill cut by a core reset completes over    high     beats dropped after a core reset   ``test=reset_core`` (reset in
     an older line                                         until a beat 0                     each beat), message model
R7   A faulting translation hangs the DTLB miss   high     ``tlbfill_fault`` ends the miss    ``test=dtlb`` (fault then a
                                                           and installs nothing               normal refill)
R8   The bank estimate was mis-added and the      medium   outline drawn from the first       bank synthesis and floorplan
     outline fits only the low figure                      synthesis at 54%                   records in ``runs/``
R9   North and south pins on M5 would sit inside  medium   north and south pins on M7 over    floorplan check, top global
     the banks                                             the centre                         route
R10  Stage T strings the fifth lookup, the DTLB   medium   page-crossing load picked and its  placed timing of stage T at
     and the strip wire into one cycle                     page + 1 registered in A; launch   ``TLB_ENTRIES`` 16 and 24
                                                           registers at the strip centre
R11  Hash aliasing in a random working set takes  medium   workload over contiguous pages,    ``test=workload`` figures and
     the workload under 3.0 loads a cycle                  replays printed by cause           replay counts
S1   Two line-crossing loads retrain two banks    high     one retrain owner picked by age    ``test=predict`` (two-bank
     against each other with the holds in step,            sends a permission bit that        case), pipeline model with
     and neither completes                                 retrains regardless of the hold    two banks
S2   A younger faulting load retakes the only     high     the oldest refused page is         ``test=dtlb`` (starvation
     DTLB miss slot every loop and starves an              recorded and requested first       case), message model
     older load                                            when the slot frees
S3   Fills requested before a core reset answer   high     the L2 and L2 TLB cancel this      ``test=reset_core``
     new misses, break the miss handshake and              core's requests and answers during (handshake and one-request
     refetch a line repeatedly                             its reset (interface rule)         checks), message model
==== ============================================ ======== ================================== ===============================
