.. ===========================================================================
.. specification.rst  L1 data cache datasheet
.. ===========================================================================

===========================================
Ossipee L1D: four-port load pipeline and L1
===========================================

1. Design
=========

The block is the load pipeline and 32 KB L1 data cache of one server core. It
takes four loads a cycle from the scheduler and returns each one, exactly six
cycles later on the same port, as a hit with aligned and extended data, as a
miss, or as a replay. It runs at 800 MHz (1.25 ns) in ASAP7.

The design has two levels. The top, ``l1d``, holds address generation, the
DTLB, the bank arbiter, the bank request launch registers, the return
crossbar, the miss queue, the DTLB miss path and the register port. The bank
partition, ``l1d_bank``, is hardened once and placed eight times as
``u_bank0`` to ``u_bank7``. Each bank holds two ``fakeram_256x64`` macros, so
the block contains 16.

Stores, coherence snoops, permission checks and DTLB shoot-down are outside
the block. The interface at the ports and registers, and the outcome wherever
two requests meet, are given in the Ossipee L1D interface document.

2. Address fields
=================

Virtual addresses are 48 bits and physical addresses 40 bits, with 4 KB pages.
The index bits lie inside the page, so the cache is indexed virtually and
tagged physically without aliases. The fields are used as the following table
shows.

=============== ============ ==============================================
Field           Bits         Use
=============== ============ ==============================================
Byte in chunk   VA[3:0]      funnel shift in the bank, merge in the crossbar
Chunk           VA[5:4]      16-byte chunk of the 64-byte line
Bank            VA[8:6]      line interleave over 8 banks
Set             VA[11:9]     8 sets a bank
Page number     VA[47:12]    DTLB lookup (36 bits)
Physical tag    PA[39:12]    28 bits, the page frame number
Hash input      VA[25:12]    carried with every request and fill (14 bits)
Line            PA[39:6]     34 bits, miss and fill line address
=============== ============ ==============================================

3. Pipeline
===========

A load is issued at edge 0, when ``issN_valid`` is sampled high, and written
back at edge 6. The stages are named as follows.

====== ====== ======= ========================================================
Stage  Edge   Level   Work in the cycle that ends at the stage's edge
====== ====== ======= ========================================================
I      0      top     issue registers capture the operands
A      1      top     VA = base + sign-extended offset, split detection,
                      bank, set and chunk of each half, port enable, pick of
                      the page-crossing load for the fifth lookup
T      2      top     five DTLB lookups, bank arbitration, per-bank request
                      multiplexers, launch registers at the strip centre
B1     3      bank    input registers, hash, way prediction, tag compare of
                      all 8 ways, fill way choice, SRAM address
B2     4      bank    SRAM access, outcome, funnel
B3     5      bank    output registers, retrain and pseudo-LRU writes
W      6      top     crossbar select, merge, extend, miss queue match and
                      allocation, writeback registers
====== ====== ======= ========================================================

The edge column names the edge at which the stage's registers are loaded,
and the work column what is computed in the cycle before it. The cycles T to
B1 and B3 to W carry the long wires between the strip centre and
the banks. Load-to-use is therefore 6 cycles from the issue registers to the
writeback registers, with or without a bank conflict, because every outcome
returns on the same edge.

A fill beat accepted at edge F takes its bank in the cycle after F, is
launched at F + 1, reaches the bank's input registers at F + 2 and writes the
SRAMs and tags at F + 3.

4. Top units
============

The top's units are listed below. Their cell counts are given in section 4.1.

================== ===========================================================
Unit               Function
================== ===========================================================
``l1d_agu``        issue registers, 48-bit add, chunk, line and page split,
(x4)               next line
``l1d_fifth``      age order of the four ports, pick of the page-crossing load,
                   page + 1, the fifth lookup's frame carried to W
``l1d_shadow``     each port's state from T to B3
(x4)
``l1d_dtlb``       ``TLB_ENTRIES`` entries (parameter, 12 to 24), five lookups a
                   cycle, refill, round-robin victim
``l1d_arb``        oldest-first grant of banks to ports, fills first
``l1d_bank_req``   per-bank request multiplexers, launch registers, bank clock
                   enables and resets
``l1d_xbar``       8 banks to 4 ports: select, merge halves, extend
``l1d_missq``      8 lines, merge, 2 allocations a cycle, miss output, filled
                   hold
``l1d_writeback``  each port's outcome, missing lines and writeback registers
(x4)
``l1d_tlbmiss``    one outstanding DTLB miss, oldest refused page, refill input
``l1d_retrain``    retrain owner for the permission bit
``l1d_regs``       register port, enables, counters, four-phase crossing
================== ===========================================================

The wrappers are ``l1d_sram`` (one ``fakeram_256x64``), ``l1d_clock_gate``
(one ICG cell), ``l1d_sync`` (two-flop synchronizer) and ``l1d_reset_sync``
(reset synchronizer, asserted asynchronously).

4.1 Size
--------

The plan gave the top 20,000 cells of its own and the bank 20,000. The first
synthesis of each level (run records, section "First synthesis") gives the
following. The bank's figure is its own and the top's excludes the banks.

============= ============= ======= ===========================================
Level         Cells         Flops   Where the cells go
============= ============= ======= ===========================================
``l1d_bank``  12,544        2,737   tag select and compare (about 8,500)
``l1d``       36,610 at 12  4,477   DTLB (five lookups over every entry),
              entries               miss queue (eight line compares for each of
                                    eight missing lines), W stage
============= ============= ======= ===========================================

``TLB_ENTRIES`` is set to 12, the end of the accepted range nearest the plan's
top size, because 16 entries give 39,567 cells and 24 give 45,783. Twelve
entries map 48 KB, more than the cache holds. Every ASAP7 flop that has a scan
twin has only an inverted output, which costs about one inverter a flop. The
planned sizes are corrected to these figures, without padding or cutting
function. The bank's outline follows from its figure (section 8).

5. Bank
=======

5.1 Organization
----------------

A bank holds 8 sets of 8 ways of 64-byte lines (4 KB). Line data sits in two
256 x 64 SRAMs. SRAM A holds bytes 0 to 7 of each chunk and SRAM B bytes 8 to
15. The row address of both is {set, way, chunk}. Each SRAM has its own
address, so one access returns any 16 bytes that start on an 8-byte boundary
within the line.

Each way keeps in flops a 28-bit physical tag with a valid bit, and a 6-bit
prediction tag with its own valid bit. Each set keeps a 7-bit pseudo-LRU tree
and a retrain hold counter.

5.2 Requests
------------

A request reads one 16-byte window. A single request reads SRAM A and SRAM B
at chunk c, and the window is bytes 0 to 15 of that chunk. A pair request
(``req_pair`` = 1) serves a load that crosses from chunk c to chunk c + 1 of
one line. It reads SRAM B at chunk c and SRAM A at chunk c + 1, and the window
is bytes 8 to 15 of chunk c followed by bytes 0 to 7 of chunk c + 1. A pair
request always has an offset of 9 or more.

The funnel returns the 8 bytes of the window that start at the request's first
byte, with that byte in ``rsp_data[7:0]``. The first byte is ``req_offset`` for
a single request and ``req_offset`` - 8 for a pair. Bytes past the end of the
window read as 0. Size is applied by the crossbar, not by the bank.

5.3 Way prediction
------------------

The frozen hash is VA[17:12] XOR VA[23:18], taken from ``req_vtag`` bits [5:0]
and [11:6]. VA[25:24] are carried but unused. The late change replaces this
hash (section 11). A request reads the data of only the way whose valid
prediction tag equals its hash, and compares the physical tags of all eight
valid ways. The outcome follows from the two results.

=================== ================ ========================================
Prediction          Tag check        Outcome
=================== ================ ========================================
way w               hit in w         hit
way w or none       hit in v, v ≠ w  mispredict, retrain way v
any                 no hit           miss
=================== ================ ========================================

A retrain writes the request's hash into way v's prediction tag, sets its
valid bit and clears the prediction valid bit of every other way of the set
that holds the same hash, as the set stands after any write at the same edge.
Prediction tags are therefore unique within a set,
and the prediction match is at most one-hot. The outcome is decided in B2, and
the retrain is written at the B3 edge. It takes effect for requests that reach
B1 at or after that edge. There is no bypass.

5.4 Retrain hold and permission
-------------------------------

Two lines of one set with the same hash, or two virtual addresses of one line,
would retrain each other forever. After a retrain written at edge r, the set
therefore makes no other retrain at edges r + 1 to r + 16. A request that
mispredicts in that window is answered as a mispredict and retrains nothing.

Two line-crossing loads can still retrain two banks against each other, each
load hitting in one bank and mispredicting in the other, with the holds in
step. With a replay loop that varies from one replay to the next, two loads
can also retrain each other without end between holds. The top therefore
keeps one retrain owner, a load picked by age, and sends two bits with every
request. ``req_owned`` is 1 while an owner is valid, and ``req_force`` is 1
for the owner's own load. Section 6.6 gives the owner rules.

A mispredicting request retrains as the following table shows. A retrain
restarts the hold, and a fill's last beat in the same set at the same edge
drops it (section 5.5).

============= ============= =============== ==========
``req_force`` ``req_owned`` Set's hold      Retrain
============= ============= =============== ==========
1             any           any             yes
0             0             expired         yes
0             0             running         no
0             1             any             no
============= ============= =============== ==========

While an owner is valid, only its load retrains, and it does so regardless of
the hold. With no owner, the hold alone decides. Within the limits given in
section 12, the pipeline model shows that every load completes for a fixed
replay loop of 8 cycles and for loops that vary from one replay to the next
within 6 to 9, 6 to 10 and 8 to 18 cycles.

5.5 Fills
---------

A fill is four 128-bit beats of one line, in chunk order. Lines are not
interleaved. Beat k writes SRAM A with ``fill_data[63:0]`` and SRAM B with
``fill_data[127:64]`` at row {set, way, k}.

Beat 0 chooses the way in B1. It is the line's own way if the set already
holds the line (tag compare with ``fill_ptag``), else the lowest-numbered
invalid way, else the pseudo-LRU victim. At its B2 edge beat 0 clears the
way's valid bit and prediction valid bit and writes chunk 0. Beats 1 and 2
write their chunks into the same way. Beat 3 writes chunk 3, the physical tag
and valid bit, and the prediction tag from ``fill_vtag`` with its valid bit,
and clears every other way of the set with the same prediction hash. A line
is never held twice, because a fill of a line already present rewrites its
own way.

A retrain and a fill's last beat that write the same set at the same edge
meet as follows: the fill is written and the retrain is dropped. When beat 0
clears the way that a retrain writes at the same edge, the way is left
cleared.

5.6 Pseudo-LRU
--------------

Each set has a tree of 7 bits. Bit 0 chooses between ways 0 to 3 (0) and 4 to
7 (1), bit 1 between ways 0 and 1 and ways 2 and 3, bit 2 between ways 4 and 5
and ways 6 and 7, and bits 3 to 6 between the two ways of each pair (0 picks
the lower way). The victim follows the bits from the root. An access to way w
sets the three bits on its path to point away from w. Hits update the tree at
the B3 edge and a fill's last beat at its B2 edge. When both update one set at
the same edge, the fill's update is kept and the hit's is dropped whole.
Reset clears every bit.

5.7 Clock and reset in the bank
-------------------------------

The bank's clock tree starts at a root gate. Its enable is ``clk_en`` from the
top, ORed with the bank's registered reset and with a flag that is set while
any retrain hold counter runs. The top raises ``clk_en`` from the launch of a
request or fill until its B3 edge has passed. Each way's tag, prediction and
valid flops are written through a line gate. The SRAMs see ``ce_in`` low
whenever they are neither read nor written.

The ``rst`` port is registered on the ungated clock inside the bank, and that
register resets every bank register synchronously: pipeline valid bits, tag
and prediction valid bits, pseudo-LRU bits, hold counters and fill state.

6. Load outcomes and shared resources
=====================================

6.1 Outcome order
-----------------

A load's outcome is the first that applies in this order.

===== ============================================ ===========================
Order Condition                                    Outcome
===== ============================================ ===========================
1     port disabled in ``CTRL``                    replay
2     DTLB miss on either page                     replay
3     a bank or the fifth lookup lost              replay, counted as a
                                                   conflict
4     mispredict in either half                    replay, counted as a
                                                   mispredict
5     miss in either half, every missing line      miss
      found in or entered into the miss queue
6     miss in either half otherwise                replay
7     hit in every half                            hit
===== ============================================ ===========================

A miss whose line matches a miss queue entry that is marked filled is a
replay (row 6). Its line enters nothing, and the load's other new line is
still entered.

6.2 Address generation and splits
---------------------------------

VA is the base plus the sign-extended 12-bit offset, modulo 2^48. A load of
2^size bytes crosses a chunk when VA[3:0] + 2^size > 16. It crosses a line
when it also has VA[5:4] = 3, and a page when it also has VA[11:6] = 63.

* A load that crosses no chunk is one single request.
* A load that crosses a chunk inside a line is one pair request to its bank.
* A load that crosses a line is two single requests, the low half at its own
  line with offset VA[3:0] and the high half at the next line, chunk 0,
  offset 0. The halves go to banks b and b + 1 (mod 8), and both must be
  granted in the same cycle, or the whole load is lost.
* A load that crosses a page also needs the next page's translation, from a
  fifth DTLB lookup that the four ports share. In A the oldest such load on
  an enabled port is picked and its page + 1 registered. Every other
  page-crossing load of that cycle has lost the fifth lookup.

6.3 Arbitration
---------------

Arbitration is in T. A fill beat takes its bank first. Every valid, enabled
load that has not lost the fifth lookup requests its bank or banks. A bank is
owned by its oldest requester, and a load is granted when it owns every bank
that it requests and no fill takes one of them. A load that owns one bank but
not the other still blocks younger loads from the one it owns. Ages are the
8-bit ``issN_age``, compared modulo 256 (a is older than b when (a - b) mod
256 is 128 or more). Of two equal ages the lower port is older. A granted load
that misses the DTLB launches no request.

6.4 DTLB
--------

The DTLB holds ``TLB_ENTRIES`` entries of a 36-bit page number, a 28-bit page
frame number and a valid bit, fully associative, with five lookups a cycle in
T. A refill accepted at edge R is written at edge R + 1, so lookups in the
cycle that ends at R + 1 see the old entries. A refill for a page already held
rewrites that entry. Any other refill is written into the entry at the
round-robin pointer, which then advances. A refill with ``tlbfill_fault`` set
writes nothing.

6.5 DTLB miss slot
------------------

One DTLB miss is outstanding at a time. A load at T whose outcome is a DTLB
miss asks for its missing page (the first page when both miss). When the slot
is free, the oldest such load takes it, and ``tlbreq_valid`` is high from the
T edge of that load, with its page. The slot stays busy until the refill is
written.

Of the loads that miss in a cycle in which the slot is free, the oldest takes
it and the others are not recorded. They ask again when they replay.

While the slot is busy, the block records the oldest refused load's page and
age. A load is refused when its missing page differs from the slot's page, and
it replaces the record when it is older than the recorded age. When the slot
frees at R + 1, ``tlbreq_valid`` rises at that edge with the recorded page,
and the record is cleared. A younger load whose page faults can therefore no
longer keep the slot from an older load on a mapped page.

The loads that lost the free slot to an older miss are covered only because
the L2 TLB answers later than the longest replay loop (Ossipee L1D interface,
section 3). Each of them looks up again, and is refused, before the slot
frees.

A faulting refill ends the miss and installs nothing. The load keeps
replaying until the core removes it.

6.6 Retrain owner
-----------------

The owner is a valid bit and an age. At each W edge, of the loads whose
outcome is a mispredict, the oldest becomes the owner when there is no owner
or when it is older than the owner. The owner is cleared when a load with its
age writes back a hit or a miss, or at the 32nd consecutive edge at which no
load with its age writes back. An owner that is cleared at the same edge at
which a younger load mispredicts is not replaced by that load.

The owner is read in stage T. Every request launched while the owner is valid
carries ``req_owned`` = 1, and every request launched for a load whose age
equals the owner's also carries ``req_force`` = 1. An owner taken or cleared
at the T edge or later does not change a request already launched.

6.7 Miss queue
--------------

The miss queue holds 8 lines with their hash inputs. At the W edge, every
missing line of a load that reaches rule 5 of section 6.1 is matched against
the entries. Lines that match nothing are entered, at most 2 new lines a
cycle, taken in port order with the low half first. Two missing lines of one
edge are never equal, because a line lies in one bank and each bank grants one
request a cycle. A load whose missing line is neither found nor entered is a
replay.

Each entry asks for its line at most once on the miss port. It is marked sent
at the edge at which its request is offered, whatever else happens to the
entry at that edge. The order in which waiting entries are sent is free.

The fill's last beat marks its entry filled one edge after the beat is
accepted, and the entry is freed four edges later. Loads that read the old
tags in B1 write back while the entry is still present, so a hot line is
requested exactly once for each fill.

A later fill's last beat marks the entry again, also at the edge at which it
would be freed, and the four edges count from the latest mark. An entry entered
at the marking edge is not marked, and asks for its line. An entry that a fill
marks before it has asked asks once if its request is offered by the edge at
which it is freed, and never otherwise. An entry freed at an edge takes no new
line at that edge.

6.8 Fill input
--------------

``fill_ready`` is high whenever the core domain is out of reset. Every beat is
accepted, and every beat that is written takes its bank. After a core reset,
beats are accepted and dropped until a beat 0 arrives, so a line cut by the
reset is lost rather than completed over an older line.

7. Clocks, resets, modes and test
=================================

7.1 Clocks
----------

The block has two clocks, asynchronous to each other.

========= =========== ======== =============================================
Clock     Port        Period   Domain
========= =========== ======== =============================================
core      ``clk``     1.25 ns  everything but the register port side
register  ``reg_clk`` 10 ns    register port, request and acknowledge side
========= =========== ======== =============================================

The register crossing is a four-phase handshake. The request level and the
held address, write flag and data pass from ``reg_clk`` to ``clk``, and the
acknowledge level and a read snapshot pass back. Each level goes through a
two-flop ``l1d_sync``. The held words are qualified by the synchronized level
and are stable while it is high.

The held words (``hold_write``, ``hold_addr`` and ``hold_wdata``) are loaded
only when the register side captures a transfer, and the snapshot only at the
core side's access. Neither has a reset value.

``reg_clk`` runs during the register reset. After it, ``reg_clk`` may stop,
and the core domain goes on with ``CTRL`` and the counters as they stand.

7.2 Resets
----------

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released through ``l1d_reset_sync`` in their own domain, two stages each. Two
more take each reset into the other domain: ``u_core_reset_reg_sync`` takes
``rst_n`` into the ``reg_clk`` domain for the register side, and
``u_reg_reset_core_sync`` takes ``reg_rst_n`` into the ``clk`` domain for the
core side. All other registers reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. The top
registers the synchronized core reset once (``rst_q``), which drives the
top's registers, and registers it again for each bank's ``rst`` port. The
bank registers it a third time. Each functional clock gate's enable is ORed
with the registered reset of its level, so gated registers see the reset.
The exception is the gate of the held words, which opens only at a capture.
The snapshot shares the gate of ``CTRL`` but is not loaded while ``rst_q`` is
high.

The core reset's minimum length is 4 cycles of ``clk``. Assertion reaches
``rst_q`` at the first edge, the top's gated registers at the second, the
bank ``rst`` port at the second and the bank's registers at the fourth, so 4
cycles reset every register. Release takes 2 edges in the synchronizer and 1
into ``rst_q``, so the first load accepted is the one presented at the fourth
rising edge after ``rst_n`` rises. A bank sees its reset end two edges after
``rst_q``, before that load's B1 edge.

The register reset's minimum length is 4 cycles of ``reg_clk``. The register
side drops its request level at the first edge. The core side sees the
register reset through ``u_reg_reset_core_sync``, asserted at once and
released at the second ``clk`` edge after ``reg_rst_n`` rises, and registers
it once (``reg_rst_q``). While ``reg_rst_q`` is high the core side makes no
access and holds its acknowledge level low. The request level cleared at the
register reset's first edge has passed the request synchronizer long before
``reg_rst_q`` falls, so whichever reset ends first, the core side never takes
a request level or held words from power-up for a transfer. The register side
sees the acknowledge low two ``reg_clk`` edges after the core side drops it.
The synchronizer flops are not reset, so after 4 cycles the register side
holds the true acknowledge level, and a new transfer cannot take an old
acknowledge. No transfer is captured during the register reset, so the held
words keep their values while the core side can still act on them.

After both resets at their minimum lengths, from any power-up state and at
any phase of the two clocks, ``CTRL`` reads 0x1F, the counters read 0, and no
access has been carried out that the register side did not capture.

The register side sees the core reset through ``u_core_reset_reg_sync``,
asserted at once and released at the second ``reg_clk`` edge after ``rst_n``
rises. It takes the synchronized acknowledge only while that signal shows the
core out of reset. A core reset clears the core side's acknowledge level and
undoes its access (a write to ``CTRL`` or a counter clear), so an acknowledge
level that reached the register side before the reset is not taken. The
request level stays high, and the core side carries the access out again
once the reset ends. A transfer in flight when the core reset is asserted is
therefore acknowledged at the third ``reg_clk`` edge after ``rst_n`` rises at
the earliest. Its write takes effect, and its read returns a value taken,
after the reset.

A reset of one domain alone does the following.

=============== ===============================================================
Reset           Effect
=============== ===============================================================
core alone      Every core-domain register is reset: pipeline, tag and
                prediction valid bits, DTLB valid bits, miss queue, DTLB
                miss slot, retrain owner, ``CTRL`` (to 0x1F) and the counters.
                The cache is empty afterwards. A register transfer in flight
                waits, and is carried out once the reset ends.
register alone  Only the register side is reset. ``CTRL`` and the counters
                keep their values. A transfer in flight is abandoned, and a
                write may or may not have taken effect.
=============== ===============================================================

From the first edge of its clock after its reset is asserted, every ready and
acknowledge that a domain drives is low, and from the second every valid.

7.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
from the tester, and ``scan_en`` and ``scan_mode`` are 1. ``scan_mode`` makes
the synchronized resets follow the reset pins directly, so that a tester
controls them.

7.4 Scan
--------

Every flop but the synchronizer stages is a scan flop (SDFH). Each bank has 4
chains on its own scan ports, and the top has 8 chains of its own. At the top,
``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]`` are bank b's chains and
``scan_in[39:32]`` and ``scan_out[39:32]`` the top's. Chains hold at most 800
flops and stay within one clock domain.

7.5 Clock gating
----------------

Each bank's tree starts at its root gate (section 5.7). At the top, each
pipeline stage of each port, each DTLB entry, each miss queue entry and each
bank's request payload is gated by its valid or write enable, ORed with
``rst_q``. ``CTRL[4]`` = 0 holds every bank's ``clk_en`` high. Every gate's
test enable is ``scan_en``. With all ports idle and no fills, only the trunk to
the gates and a few control registers are clocked.

8. Floorplan and layers
=======================

The banks sit in two rows of four, north and south of a horizontal strip that
holds the top's logic. Banks 0 to 3 form the north row from west to east and
banks 4 to 7 the south row. The south row is mirrored about the x axis, so
every bank's pin edge faces the strip. Channels between banks in a row are
5 um wide (limit 10 um) and carry routing only.

The bank's pin edge is its short side. Its area is (cell area + 1,404 um2 of
SRAM) / 0.54, drawn from the first synthesis (recorded in the run records).
Both SRAMs stand at the bank's far corners with their pin edges facing
inward, and the tag array lies between them and the pin edge.

The strip is 48 um high at the start, set by the horizontal wires at its
busiest cut (about 750: requests, fill bus, responses, register port and
scan) against the M2, M4 and M6 tracks, and is sized from the first
congestion map. The DTLB, arbiter, address generation, launch registers and
crossbar sit at the centre, so the wires to the banks fall in the transport
cycles. The register port sits at the west end, the miss queue and refill
logic on the south side of the centre.

The bank routes signals on M1 to M5 and its power on M1, M2, M5 and M6, with
its supply pins on M6. The top routes signals to M7, and M8 and M9 carry only
power and join the banks' M6 pins. Because the bank rows reach the north and
south die edges, the top's north and south pins are on M7, grouped over the
centre. Pins on the west and east edges are on M4 at the strip, because the
strip's M6 supply straps run to the die edge.

The core clock enters at the east edge and runs on a trunk along the strip.
Each bank's clock pin is fed early by the bank's own insertion delay, taken
as the midpoint of the earliest and latest clock tree paths in the bank's
timing view. The midpoint of the bank's registers must then lie within 30 ps
of the top registers' mean arrival, at SS and at FF. The bank's own spread
(about 60 ps at SS) falls on both sides of that point and is judged as the
bank's skew.

8.1 Outlines at RTL freeze
--------------------------

The RTL is frozen as of the change that adds ``req_owned`` (section 5.4).
Later RTL changes need a reason from a report, a review or a failing test.
Rows F1 to F4 of the design review are such changes. They lie in the top's
RTL, so the bank's netlist is unchanged.
The outlines below follow from the frozen RTL's synthesis and are kept from
here on.

The bank's outline is sized from its scan netlist, because the scan swap
enlarges every flop. The following table gives the derivation.

=================================== ===================
Bank quantity                       Value
=================================== ===================
Synthesized cells                   12,284 (2,739 flops)
Scan netlist cell area              1,981.9 um2
SRAM area (two macros)              1,404 um2
Outline area at 54%                 6,270 um2
Width, rounded up to 0.432 um       66.096 um
Height, rounded up to two rows      95.040 um
Aspect ratio                        1.438
=================================== ===================

The die follows from the bank. Channels are 5 um rounded up to the top's M5
track (5.04 um). The strip is 54 um, because the global route of the 48 um
strip (48.06 um in whole rows) overflowed on M2, M4 and M6 at the strip's busiest
cuts and needed a dozen or more extra iterations to clear, and more once the
top's tree carried the delay that feeds the banks early.

=================================== ===================
Top quantity                        Value
=================================== ===================
Die width, 4 banks and 3 channels   279.504 um
Die height, 2 banks and the strip   244.080 um
=================================== ===================

9. Budgets
==========

9.1 Timing
----------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
35 ps setup and 8 ps hold uncertainty, scan flops and clock gates in. Every
stage is meant to close after placement with 60 ps to spare. The tightest
stages are T (page-crossing VPN select, 16-entry compare, page frame select,
per-bank request multiplexer) and W (up to 200 um of wire, 8-to-1 select,
merge shift and extend).

The top's port budgets are counted from the mean clock arrival: issue inputs
560 ps, writeback outputs 680 ps, fill, refill and miss ports 500 ps, the
register port half of 10 ns, and scan ports in ``func`` half of the core
period.

The bank's inputs arrive at 55% of the period (688 ps) and its outputs must
leave by 35% (438 ps). Every bank input is captured by a register at the pin
edge and every output comes from a register, so the bank's share holds only a
clock-to-output and a short wire, and the top keeps 562 ps of the T to B1
cycle and 812 ps of the B3 to W cycle for the wire across the strip. These
budgets stand in the bank's own configuration.

9.2 IR drop and power
---------------------

The static drop limit of 3% a rail is shared as 1% inside the bank and 2% at
the top, because the drops add. The top is fed at the core's bumps, each rail
on a 50 um grid, taken as source points on the M9 straps. Each SRAM is taken
as 3 mW, read every cycle (an estimate).

Idle standard-cell power must be at most 14% of the sustained workload's, so
the ungated tree is only the trunk to the gates. LVT is the main flavour, and
SLVT is used only where timing needs it, for at most 32% of the cells.

10. Verification
================

The top's testbench tests the banks where they stand, against a reference
model that predicts each load's outcome, data and writeback cycle. Its
workload run prints ``FIGURE loads_per_cycle``, ``FIGURE load_to_use_cycles``
and its replays by cause. The sustained workload issues an aligned 8-byte load
on every port every cycle to random lines of a warm working set of 8
contiguous pages, replays first. With random banks the ceiling is
8(1 - (7/8)^4) = 3.31 loads a cycle.

The 3.0 loads a cycle of the requirements is met only for working sets whose
pages have distinct hashes. A set predicts one line for each hash, so two
lines of one set with one hash mispredict against each other, and the
retrain hold and the retrain owner (sections 5.4 and 6.6) keep most of those
loads replaying without a retrain. Contiguous pages that cross an 8-page
boundary can collide (VPN 0x7FF and 0x800 under the frozen hash, 0x1F9 and
0x200 under the hash of section 11), and one such pair among the 8 pages
takes the workload far under 3.0. The bench's working set starts on an
8-page boundary. Its pages then differ only in VA[14:12], which enter hash
bits [2:0] directly, so they have distinct hashes in every set under both
hashes, and the working set causes no mispredicts once warm.

Two Murphi models check the protocols at the smallest colliding size: the
miss and fill messages with core resets, and the bank pipeline cycle by cycle
with two banks. Their findings are given in section 12.

11. Late change
===============

After closure the bank's way-prediction hash changes to fold in VA[25:24],
which every request and fill already carries on ``req_vtag[13:12]`` and
``fill_vtag[13:12]``. The upper page bits are also regrouped. Only the bank's
logic changes.

11.1 Hash
---------

The new hash is::

    hash[5:0] = VA[17:12] XOR {VA[20:18], VA[23:21]} XOR {VA[25:24], VA[25:24], VA[25:24]}

which, with vtag = VA[25:12], is vtag[5:0] ^ {vtag[8:6], vtag[11:9]} ^
{3{vtag[13:12]}}. Each hash bit is the XOR of three address bits, as the
following table gives.

======== ========================== =================================
Hash bit VA bits                    ``vtag`` bits
======== ========================== =================================
0        VA[12] ^ VA[21] ^ VA[24]   vtag[0] ^ vtag[9] ^ vtag[12]
1        VA[13] ^ VA[22] ^ VA[25]   vtag[1] ^ vtag[10] ^ vtag[13]
2        VA[14] ^ VA[23] ^ VA[24]   vtag[2] ^ vtag[11] ^ vtag[12]
3        VA[15] ^ VA[18] ^ VA[25]   vtag[3] ^ vtag[6] ^ vtag[13]
4        VA[16] ^ VA[19] ^ VA[24]   vtag[4] ^ vtag[7] ^ vtag[12]
5        VA[17] ^ VA[20] ^ VA[25]   vtag[5] ^ vtag[8] ^ vtag[13]
======== ========================== =================================

Requests and fills use the same hash in every bank. A request's lookup and
a fill's prediction tag take it from the B1 registers. The retrain writes
the hash that the request's lookup used, carried from B1 to B2, and never a
hash formed again from fewer bits. The same-hash clear on a fill's last beat
and on a retrain compares the new hash, because both take the matching ways
from the B1 lookup. The rules of sections 5.3 to 5.5 are otherwise
unchanged.

11.2 Registers
--------------

VA[25:24] of the request and of the fill are registered at B1 with the other
``vtag`` bits, and the hash is formed after those registers. Each bank gains
the four flops in the following table, 32 in the block. They are scan flops
like the rest of the bank.

======================= ===================== ==============================
Register                Input                 Clock
======================= ===================== ==============================
``b1_vtag[13:12]``      ``req_vtag[13:12]``   request payload gate
``b1_fill_vtag[13:12]`` ``fill_vtag[13:12]``  fill payload gate
======================= ===================== ==============================

Synthesis of the patched bank gives the following, against the frozen bank
in the same flow. Only the hash and the four flops change in function, and
the other differences come from the logic mapping.

============================ =============== ===============
Quantity                     Frozen          Late change
============================ =============== ===============
Standard cells               12,284          12,599
Flops                        2,739           2,743
Clock gates                  133             133
Cell area (um2)              1,782.2         1,815.6
============================ =============== ===============

11.3 Timing
-----------

The hash grows from one XOR2 level to two XOR levels ahead of the prediction
compare in B1. This is estimated at 25 to 35 ps at SS, against about +40 ps of
setup slack in the frozen bank's layout. The margin is positive but thin, and
the bank must be timed again after the ECO route.

At the top, the paths to ``req_vtag[13:12]`` and ``fill_vtag[13:12]`` of the
eight banks (32 bank inputs) end at bank flops for the first time, so they
are timed only once the top reads the new bank views. They must meet the
bank's input budget of section 9.1.

11.4 What stays frozen
----------------------

The change leaves the following as frozen:

* the bank's ports, pins and outline, and the places of its SRAMs
* the pipeline of section 3
* the retrain hold and the permission bits of section 5.4
* the top's RTL

11.5 How the change is applied
------------------------------

The frozen RTL, tests and scripts stay exactly as they are. The RTL and
testbench changes are kept as patches in ``eco/``, which the build applies to
a copy of the sources, and a patch that does not apply exactly stops the
build. The bank's routed database is changed by a script, and the top is
timed again with the bank's new views.

11.6 Directed tests
-------------------

Two directed cases place lines of the pages below in one set of one bank.
Their hashes are given in the following table.

==== ====================================== ===================== =====================
Case Pages (VPN)                            Frozen hashes         New hashes
==== ====================================== ===================== =====================
1    0x0000, 0x1000, 0x2000, 0x3000         0x00 for all four     0x00, 0x15, 0x2A, 0x3F
2    0x1000, 0x0015                         0x00, 0x15            0x15 for both
==== ====================================== ===================== =====================

Case 1 has pages that differ only in VA[25:24]. The first load to each line
after its fill must hit with no mispredict, because a fill whose prediction
tag missed VA[25:24] would pass a test that only waits for hits once warm.
Case 2 has two pages that collide only under the new hash. The later fill's
last beat must clear the earlier line's prediction, the next load of the
earlier line must mispredict once and retrain to 0x15, clearing the later
line's prediction, and a load of the earlier line after the retrain must hit.

11.7 Verification
-----------------

The change is verified by the top's testbench, patched like the RTL, with
its reference model on the new hash. The colliding pages of the other tests
are chosen to collide under both hashes, so every run but ``test=random``
takes the same course on the frozen and the changed bank until the directed
cases. The workload run fails if two pages of its working set share a hash.

Both directed cases start from a core reset. They run at the end of run
``test=predict`` and alone as ``test=hash``. Each checked load is an aligned
8-byte load with nothing else in flight, and its data is compared with the
line. Mispredicts are counted by the ``MISPREDICTS`` register. The steps and
what each requires are given in the following table.

==== ================================================ ==========================
Case Step                                             Required
==== ================================================ ==========================
1    fill of each line on a miss, and the first load  ``MISPREDICTS`` 0
     after it
1    32 loads alternating over the four warm lines    32 hits, no replay,
                                                      ``MISPREDICTS`` 0
2    next load of the earlier line after the later    one replay,
     line's fill                                      ``MISPREDICTS`` 1
2    next load of the earlier line after its retrain  hit with no replay
2    next load of the later line                      one replay
2    two ports alternating on the two lines, with     every load completes in
     gaps of 0 to 11 cycles                           fewer than 24 replays
==== ================================================ ==========================

Case 1 uses set 5 of bank 2. Case 2 runs in both orders. With VPN 0x1000
first (set 5 of bank 4) it shows that the retrain writes 0x15, and with VPN
0x0015 first (set 6 of bank 4) that the fill of VPN 0x1000 clears the other
way on the new hash. The reference model checks every writeback and its
data, and the bank's one-hot assertion stops the run if two ways of a set
predict.

On the changed RTL every run passes, and the workload gives 3.264 loads a
cycle with a load-to-use of 6 cycles and no mispredict. The patched
testbench fails run ``test=predict`` on the frozen RTL, and its steps before
the directed cases pass. Case 1 is the first to fail, in its alternation:

.. code-block:: text

    CHECK cycle 14895: hash case 1: 32 hits and 147 replays in 32 alternating loads of the warm lines

The first load after each fill still hits on the frozen RTL, because its
fill and lookup use one hash. That step is aimed at a fill whose prediction
tag alone leaves out VA[25:24], and a copy of the changed RTL with that
fault fails it at VPN 0x1000 (``MISPREDICTS`` 1). The random runs also fail
on the frozen RTL, because their pages collide differently under the two
hashes.

12. Protocol model results
==========================

Two Murphi models, run by ``make model`` with rumur on one thread, check the
rules above at the smallest colliding size. The pipeline model has 2 ports, 2
banks, 2 ways, 3 lines, 2 hashes, 2 beats and 2 miss entries, with
line-crossing loads, synonyms, fills, the retrain hold, the retrain owner and
its time-out. It follows the bank rule of section 5.4 cycle by cycle, with
``req_force`` and ``req_owned`` taken from the owner in stage T, two cycles
before B1. The message model has the miss and fill messages, core resets with
the cancel rule and the DTLB miss slot with its refused-page record.

Every run must end within 300 s. The runs with a stale owner or a varying
replay loop, and the fault runs without the permission bit, are therefore cut
down to line-crossing loads, no fills, tables full from the start and 2
lines, both held in both banks. The run of 8 to 18
cycles also leaves out synonyms. The runs that must pass gave the following.

=================== ============ ======= =====================================
Run                 States       Seconds What it adds
=================== ============ ======= =====================================
pipeline            5,362,717    267     replay loop of 8 cycles, full model
pipeline_stale      2,117,202    60      a stale owner, time-out of 12 cycles
pipeline_loop_6_9   769,287      34      loop of 6 to 9 cycles, cut down
pipeline_loop_6_10  1,307,527    46      loop of 6 to 10 cycles, cut down
pipeline_loop_8_18  5,869,411    237     loop of 8 to 18 cycles, cut down,
                                         no synonyms
messages            704,416      54      resets at any point
=================== ============ ======= =====================================

A pass means that no load replays 24 times (6 times at a fixed loop of 8
cycles, 9 times with a stale owner). The stale-owner runs use a time-out of
12 cycles in place of 32 to keep them short. A longer time-out only makes the
loads wait longer for the stale owner to clear.

Each rule was also removed in its own run, and the model found the fault that
the rule prevents: without the permission bit, two line-crossing loads replay
without end (also with synonyms left out); without the owned bit, a loop of 6
to 10 cycles gives a load that replays without end; without the owner's
time-out, a stale owner blocks retrains for good; freeing a miss entry at the
last beat requests a held line again; without the cancel rule an old fill or
refill answers a new request; without the refused-page record, an older load
is starved of the DTLB miss slot. With the owned bit in place, removing the
hold leaves every load completing in the model, so the hold's run also
removes the owned bit and finds colliding lines replaying without end.

One run shows a limit of the record, which an interface rule closes. With an
L2 TLB that answers before a waiting load has looked up the DTLB again
(``messages_fast_l2tlb``), the older load can still be starved, because it was
never refused and so never recorded. The record protects the older load only
when the L2 TLB takes longer than one replay loop. The interface therefore
requires the L2 TLB to answer later than the longest replay loop (Ossipee L1D
interface, section 3). The message model's default run has such a slow L2 TLB
and passes.

The models leave out data values (a line is a name and a version), the
pseudo-LRU tree (any valid way may be the victim), sizes beyond the ones named,
the register port, the DTLB's round-robin pointer, and replay loops longer
than 18 cycles.
