.. ===========================================================================
.. closure.rst  closure runs of both levels and the late change
.. ===========================================================================

============================
Closure runs and late change
============================

1. Runs
=======

The build folder was empty at the start, and every stage was rebuilt from
the commits named. The bank ran on 12 threads and the top on 8. Figures are
at SS for setup and FF for hold with 5% OCV, on the stage's own parasitics,
and at TT for clock slew.

============ ============ ======== ======= ======= ======== ===== ==========
Run          Level        Stage    Setup   Hold    Overflow DRC   Cell um2
                                   ps      ps
============ ============ ======== ======= ======= ======== ===== ==========
bank-corr-1  ``l1d_bank`` grt      +5.7    +6.8    0        n/a   2,397.3
bank-route-5 ``l1d_bank`` cts      +10.1   +10.0   n/a      n/a   2,393.5
bank-route-5 ``l1d_bank`` grt      +12.3   +6.9    0        n/a   2,401.0
bank-route-5 ``l1d_bank`` drt      -2.6    +3.3    n/a      0     2,401.0
bank-route-5 ``l1d_bank`` eco      +34.7   +3.3    n/a      0     2,401.0
============ ============ ======== ======= ======= ======== ===== ==========

Run bank-corr-1 is the flow of commit c16eec4, rebuilt to compare the
global-route estimate with extraction (``correlation.rst``). Run
bank-route-5 is commit 8cf0e5b through detailed route, and commit 0929772
for the ECO stage (``make views-l1d_bank ECO_ROUTE_MODE=none``), filler, GDS
and views.

2. Bank
=======

2.1 Scan enable and clock slew
------------------------------

The tree stage now builds the scan enable as a tree before the clock tree.
It removed the 77 buffers that repair had put on the enable and built 137
buffers in 3 levels over 2,872 pins, with at most 24 pins and 30 um a leaf.
The bank's sign-off run reads no slew miss on any SE pin, where the last
pass read 0.338 ns on one BUFx24 with 101 pins.

Every stage from the tree on reports each leaf's clock slew at TT against
the specification's 60 ps, in ``4_cts.leaves.rpt`` and ``5_1_grt.leaves.rpt``.
The worst bank leaf read 28.8 ps at the tree and 54.2 ps on global-route
wires, where 6 leaf drivers stepped up a size. Sign-off reads 46.3 ps on
extracted wires (``u_tags.g_way[7].g_set[5].tag[27]``), 13.7 ps inside the
limit.

2.2 Routing time
----------------

With more of M2 and M3 kept back (0.5 each, against 0.35 and 0.4) and less
of M4 and M5 (0.10), the detailed route took 73 minutes in place of 100.
Its passes read 5,761, 960, 752, 97, 34, 11, 9, 9 and 0 violations. The
first pass barely changed (5,847 before), so the layer split is not the
cause. A map of route-4's violations after two passes, in 6 um bins, puts
them where the placement is densest: the way-prediction flops (435 of them)
stand at 81 to 95% of the bin's area in the corner from x = 48 to 60 um and
y = 6 to 30 um, with 19 to 31 scan hold cells and 19 to 36 clock buffers a
bin, and 89 hold buffers crowd the pin edge at x = 18 to 24 um. The bank
carries 1,592 hold buffers and 1,693 scan hold cells for 2,739 flops,
because its tree has 64 to 68 ps of skew at SS. The cause is therefore the
tree's skew, which buys hold cells, and the local density they make. The
bank's routing time stays open, with that cause.

2.3 ECO stage
-------------

The stage swapped 39 cells on failing paths from LVT to SLVT, which took
setup from -2.6 to +34.7 ps. 22 pins still miss slew at FF (0.333 ns
against 0.32), which needs buffers. The incremental route of the buffers was
tried once on this database with the stage's default mode: repair added 12
buffers (10 for slew, 2 for hold) and 24 nets were to be routed again. The
router's first pass left 1,020 violations and its second 759, and it then
stopped with DRT-1231 on ``se_0_30``, whose wires the stage destroyed for a
retry. That run was stopped after 28 minutes in the retry for time, so the
bank was closed with swaps only, and the slew miss stays open.

2.4 Sign-off
------------

``signoff run signoff/l1d_bank.toml --record`` on the final database reads
SIGNOFF OPEN: 27 checks pass and ``electrical`` is open on the slew above.
Setup is +33.6 ps at SS and hold +3.3 ps, the register clock skew at the
port registers 39.1 ps at SS against 62.5 allowed, and power 10.5 mW at TT
(estimate, typical-only SRAM model). The die is 6,281.8 um2 against the
outline goal of 6,282.

3. Top
======

Run top-56 rebuilt the top on the bank's views of run bank-route-5 (commit
0929772). The scan enable tree has 283 buffers in 3 levels over 4,555 pins.
At the tree stage the bank feed stood 23.2 ps before the top registers'
mean at SS and 14.3 ps at FF, all eight banks within 1 ps of each other.
Global route had no overflow, and repair on its wires gave setup +32.4 ps
at SS and hold +12.1 ps at FF, with 3,451 hold buffers. It took 25
minutes.

The clock leaf repair could not bring every leaf under the limit. Four
leaves reached BUFx24 and still read 47.7 to 71.3 ps at TT on global-route
wires (``u_shadow3.pipe[0].stage_clk`` the worst). Their slew comes from
the wire, so they need their sinks split, not a larger driver. The
register clock skew at SS rose from 34.9 ps at the tree to 61.5 ps at
global route.

The detailed route's first pass left 25,329 violations, against 18,685 on
top-55. The route was still running when this pass ended, so the top has
no routed database, ECO or sign-off run on this build.

4. Late change
==============

``make eco-final-l1d_bank`` ran the hash ECO on the bank's closed database
with 4 threads, beside the top's route. Its incremental route left 874
violations after the first pass and 765 after the second, and was still
running when this pass ended. Nothing of the ECO was signed off.

5. Second pass
==============

The build folder kept the first pass's results: the bank of run
bank-route-5 and the top of run top-56 through global route. Every make
in this pass passed ``ECO_ROUTE_MODE=none``, now make's default, so the
bank's stamps held and it was not rebuilt.

5.1 Late change on the bank
---------------------------

Runs eco-bank-4 to eco-bank-6 ran ``make eco-final-l1d_bank
eco-views-l1d_bank`` on the closed bank.

The incremental route of the change (only the nets whose pins changed)
read 1,051 router violations after its first pass and 770 after its
second, each pass taking about 15 minutes at six threads, and stopped in
the third with DRT-1231 on ``u_tags.g_way[2].g_set[5].tag[23]/SE`` of the
untouched net ``se_0_30``, as the first pass's run had. A check that
extraction, which the script runs on a copy of every wire, leaves the
wires as they were found the DEF of the routed bank unchanged, so the
violations are the router's own. The script now routes every signal net
again from the guides that the database keeps, with the incremental route
as an option that falls back to it.

The closed bank's slew miss at FF is the far end of one long net: a
BUFx10 (``place2115``) drives 59 pins of the fill way fan-out, with a
14.5 ps slew at its output and 0.333 ns at the farthest pin after 110 ps
of wire delay. Only a buffer mends it, and a buffer needs a route, which
the change makes anyway. So the script runs repair_design on the
extracted parasitics after the hash edit, with 10% margin, and gives a
frozen cell that it resizes its own master back. It found 4 slew
violations and added 3 buffers (``wire4053``, ``load_slew4052``,
``load_slew4051``); it resized nothing.

Run eco-bank-6 (commit 854c0e1, 12 threads) placed 35 cells with no frozen
cell moved and routed every net in 70.3 minutes, with 10.7 GB at peak.
The passes read 5,757, 978, 858, 110, 12, 1, 1 and 0 violations, against
5,761, 960, 752, 97, 34, 11, 9, 9 and 0 for the closed bank's own route.

=========================== =========== ===========
Figure                      Closed bank After change
=========================== =========== ===========
Setup at SS (ps)            +34.7       +32.7
Hold at FF (ps)             +3.3        +3.9
Slew misses                 22          0
Setup through the new gates n/a         +359.8
Hold through the new gates  n/a         +39.0
Scan chain 1 length         685         689
=========================== =========== ===========

``signoff run signoff/l1d_bank_eco.toml --record`` read SIGNOFF FAIL on
its first run, with every check but ``frozen`` passing: three of the
``except`` names matched no change, since added cells are not changes
that ``placement`` or ``clock_tree`` count. With the except list cut to
the four flops the whole run reads SIGNOFF PASS, 29 checks: setup
+32.7 ps, hold +4.5 ps, no slew or capacitance miss, power 10.52 mW at TT
(estimate, typical-only SRAM model), 35 cells added. ``make eco-scan-sim
ECO_SCAN_LEVELS=bank`` passes on the ECO netlist: four chains, 2,743 scan
flops, chain 1 689 long with the new flops at positions 615 to 619.

5.2 Top route
-------------

Run top-57 routed top-56's global route at 8 threads. Its first attempt
was ended by the kernel's out-of-memory killer in the router's first
stubborn-tile pass, at 40 GB, while run eco-bank-6 took 10 GB beside it on
a 47 GB machine. The second attempt, alone in memory from that pass on,
read 25,329, 9,282, 8,329, 635, 117, 81, 86, 73, 73, 50 and 50
violations. The router's report after the tenth pass puts all 50 on the
eight clock feed nets that carry the double-width, double-spacing rule:
42 Rect Only on M4 and M5 where the wide wire meets a via or a pin, and 8
spacings to the VDD and VSS straps. The stubborn passes take 15 minutes
and 40 GB each and had cleared 23 in two. The rule keeps its double
spacing and drops the double width, and run top-58 restarts the top from
the tree stage.

Run top-58 (commit 535ea8a, 8 threads) rebuilt the top from the tree
stage with the new rule. Global route took 19 minutes with no overflow,
and setup +39.4 ps at SS and hold +13.1 ps at FF after repair. The
detailed route's passes read 23,360, 8,227, 8,005, 514, 58, 31, 22, 8, 5,
5, 5 and 0 violations, in 70 minutes with 21.8 GB at peak, with no
stubborn-tile pass.

============================ ======== ======== ===========
Figure                       grt      drt      after swaps
============================ ======== ======== ===========
Setup at SS (ps)             +39.4    -36.2    +10.5
Hold at FF (ps)              +13.1    -2.8     -2.8
Slew misses (flow's count)   n/a      38       38
Register clock skew, SS (ps) 65.0     70.9     70.9
Clock leaf slew, TT (ps)     109.9    n/a      n/a
============================ ======== ======== ===========

Setup again fell by 75 ps from global route to extraction, and the ECO
stage's 518 LVT to SLVT swaps took it to +10.5 ps. The worst clock leaf at
global route is on a gated branch of the register block
(``u_regs.access_clk``), whose slew comes from the wire.

5.3 Top sign-off and own checks
-------------------------------

``signoff run signoff/l1d.toml --record`` on run top-58 reads SIGNOFF
OPEN: 25 checks pass, including drc (40 minutes) and mutants. ``levels``
is open because the frozen bank's own run is OPEN, and three more checks
are open:

* ``electrical``: slew on 38 pins at SS (worst ``_46932_/A2``, 0.454 ns
  against 0.32) and 33 at TT and FF. The pins hang on long select nets
  with one buffer each (``net6690``, a BUFx6f), which the global-route
  estimate passed.
* ``slack``: hold at FF misses by 1.2 ps on one input-port path,
  ``fill_vtag[1]`` to ``u_bank_req.pending_vtag[1]``.
* ``clocks``: clock slew at TT reads 92.2 ps against 60 at
  ``u_regs.ctrl[4]``, on 5 of 4,485 clock pins.

Both slew and hold need buffers and a route. The ECO stage with buffers
was tried once on the top's late-change database (69 buffers, 58 resizes,
248 nets): its incremental route read 5,402 violations early in its second
pass and was stopped for time.

``make scan-sim`` and ``make reset-sim`` pass on top-58's final netlists
(40 chains at the top, 8 checks of reset). ``make flat-timing`` on the
sign-off outputs (the bank of bank-route-5, the top of top-58) FAILS. Setup
passes in both modes at SS and TT (+10.5 ps at SS), and shift hold passes.
Functional hold misses by 16.3 ps at TT (9 endpoints) and by 16.9 ps at FF
(56 endpoints). The worst paths are top-level ones: input ports
(``fill_vtag``, ``fill_data``, ``iss3_signed``) to the bank request
registers and the AGU, and the register block's own paths
(``u_regs.reg_rdata``, ``hold_addr``) on the gated leaves above. The
top's own sign-off sees one of them, by 1.2 ps. ``make idle-power`` and
``make targets`` were not run on top-58.

5.4 Late change at the top
--------------------------

``make eco-final-l1d eco-views-l1d`` timed top-58's database again on the
ECO bank's views. The ECO rule had not passed make's ``ECO_ROUTE_MODE``,
which caused the buffer trial above; it now does. With swaps only, the
top reads the same as the frozen top: setup +10.5 ps at SS, hold -2.8 ps
at FF, and 41 slew misses by the flow's count. ``signoff run
signoff/l1d_eco.toml`` on it had failed ``electrical`` and ``slack``, the
same misses as the frozen top, when this pass ended. It had not reached
``drc``, so it has no verdict.

6. Top ECO with buffers
=======================

The top's open items after run top-58 (slew at 38 pins, hold at FF, flat
functional hold at the input ports, clock slew at TT on gated leaves) need
cells that move wires. The ECO stage now takes, per level, the route mode
and a hold margin for input ports from make (``ECO_ROUTE_MODE_l1d=full``,
``ECO_PORT_HOLD_MARGIN_l1d=20``; the bank keeps ``none`` and 0, and its
stage's database came out byte-identical). Both runs below start from
top-58's routed database and route every signal net again from the guides
at 8 threads.

6.1 Why flat hold misses at the ports
-------------------------------------

The SDC counts port budgets from the mean clock arrival at the registers
(signoff's ``at_mean_arrival``). In the top's own session the banks are
macros and the mean is the top registers' own; in the flat netlist it
takes in the eight banks' registers, which are most of them and sit later
(the bank clock feed offset, ``signoff/pending``). The port reference is
then later in the flat netlist by about 15.7 ps at FF (``fill_vtag[1]``:
-1.2 ps in the top's run, -16.9 ps flat) and 18.5 ps at TT. A probe of
top-58's final database found 216 register inputs that an input port
reaches within 20 ps of hold at FF, and 2,419 endpoints of any kind, so a
global hold margin of 20 ps was not taken. The stage instead puts one
delay cell (HB1 to HB4, by the deficit) in front of each such register
input whose setup keeps twice the cell's delay and 20 ps.

6.2 Run top-59: clock leaf drivers moved, not kept
--------------------------------------------------

The first trial also stepped up clock leaf drivers within 10 ps of the TT
limit and moved the three at the largest size to the middle of their
registers' box (``u_regs.access_clk`` 42.7 um, ``u_shadow3.pipe[0]`` 28.2
um, ``u_bank_req.payload[3]`` 15.0 um). It added 278 cells (216 port delay
cells, 52 slew buffers, 10 hold buffers) and resized 58; the route took 57
minutes and ended with 0 violations. Extracted, it was worse:

=============================== ========== ==========
Figure                          top-58 eco top-59 eco
=============================== ========== ==========
Setup at SS (ps)                +10.5      -79.1
Hold at FF (ps)                 -2.8       -50.1
Slew misses (flow's count)      38         27
Register clock skew, SS (ps)    70.9       120.9
Worst clock leaf slew, TT (ps)  92.2       196.4
=============================== ========== ==========

The latency's minimum and mean did not move (533.9 and 556.8 ps at SS);
the maximum rose by 50 ps. Every hold miss ends at ``u_shadow3.pipe[1]``,
whose leaf driver was stepped up from BUFx12 to BUFx12f: its net went from
22.0 to 39.7 fF and from 2.7 to 5.9 kOhm of wire. The moved leaves' nets
grew in the same way (24.5 to 45.1 fF; 19.3 to 32.6 fF), and
``u_regs.access_clk`` fell only from 92.2 to 82.3 ps. The five setup
misses run through one new wire buffer on stage T (``wire12843``, a BUFx2
at 75.6 um driving 41 fF to a buffer 66 um away, 175 ps of slew). The
stage therefore leaves the clock tree alone, aims electrical repair 10%
inside the limits as the bank's late change does, and extracts and swaps
again after its route. The database of top-59 was not kept.

6.3 Run top-60: buffers and port delay cells, clock tree untouched
------------------------------------------------------------------

Run top-60 (commit fb4ca20) is the stage as committed. It added 233 cells
(216 port delay cells, 9 slew buffers, 8 hold buffers) and resized 3.
The route of all 44,112 signal nets took 57.8 minutes with 23.7 GB at
peak and read 24,389, 8,257 and 7,892 violations after its first passes
and 0 at the end. The extracted route needed 19 more swaps.

=============================== ========== ==========
Figure                          top-58 eco top-60 eco
=============================== ========== ==========
Setup at SS (ps)                +10.5      +8.3
Hold at FF (ps)                 -2.8       -7.3
Slew misses (flow's count)      38         7
Register clock skew, SS (ps)    70.9       74.5
Worst clock leaf slew, TT (ps)  92.2       94.4
=============================== ========== ==========

Before the swaps after the route, setup read -26.4 ps and hold -7.3 ps.
The one hold miss left, -7.3 ps at FF, ends at
``u_shadow3.pipe[1].held[14]`` from ``u_shadow3.pipe[3].held[11]``: the
route of every net moved that gated leaf (50.9 ps before, 47.7 ps after at
TT) and with it the capture clock. Every full route moves all wires, so
the hold found before it is not the hold after it; a last round of hold
buffers needs an incremental route that converges, which the stage does
not yet have on the top.

6.4 Sign-off and own checks on top-60
-------------------------------------

``signoff run signoff/l1d.toml --record`` on run top-60 (commit fb4ca20)
reads SIGNOFF OPEN: 25 checks pass, drc (36 minutes) and mutants among
them, and four are open.

* ``electrical``: 7 pins over the slew limit at SS, 4 at TT and FF (38 and
  33 on top-58). The worst two are inputs of port hold delay cells
  (``porthold_133/A``, 0.590 ns against 0.32, and ``porthold_100/A``),
  two more sit beside one of them, and three cell outputs stand within
  3.2 ps of the limit.
* ``slack``: hold misses by 7.3 ps at FF on one endpoint
  (``u_shadow3.pipe[1].held[14]``, section 6.3). Setup passes at +8.3 ps.
* ``clocks``: clock slew at TT reads 94.4 ps at ``u_regs.ctrl[4]`` (5
  pins), as before.
* ``levels``: the frozen bank's own run is OPEN.

``make scan-sim`` (46 checks) and ``make reset-sim`` (8 checks) pass on
top-60's final netlists. ``make flat-timing`` on the sign-off outputs of
bank-route-5 and top-60 fails on one endpoint only: functional hold at FF
reads -7.3 ps, the same endpoint as the top's own run. The input-port
misses of top-58 (-16.9 ps at FF, 56 endpoints; -16.3 ps at TT) are gone,
functional hold at TT passes at +3.2 ps, setup passes at +7.9 ps at SS,
and shift passes at every corner.

``make idle-power`` on the final netlists and SPEF of bank-route-5 and
top-60 passes its 5 checks: the gate-level workload sustains 3.264 loads a
cycle with a load-to-use of 6 cycles, and the idle window draws 2.057 mW
of standard-cell power against 28.281 mW in the workload, 7.27% against
14% (an estimate: the flow's own extraction and the typical-only SRAM
model). Its build took 14 minutes and the whole run 20. ``make targets``
then passes 16 of 16.

6.5 Late change at the top on top-60 (run eco-top-60)
-----------------------------------------------------

``make eco-final-l1d eco-views-l1d`` timed top-60's database again on the
ECO bank's views (commit fb4ca20). It read setup +8.3 ps, hold -7.3 ps
(the same endpoint) and 11 slew misses by the flow's count, and 16 register
inputs from ports within 20 ps of hold. The stage added 31 cells (16 port
delay cells, 5 slew buffers, 10 hold buffers) and resized 3, and routed
every net again in 59.5 minutes with 0 violations.

=============================== ========== ===========
Figure                          top-60 eco eco-top-60
=============================== ========== ===========
Setup at SS (ps)                +8.3       +6.3
Hold at FF (ps)                 -7.3       +4.4
Slew misses (flow's count)      7          6
Register clock skew, SS (ps)    74.5       72.5
Worst clock leaf slew, TT (ps)  94.4       96.2
=============================== ========== ===========

``make eco-scan-sim`` passes its 46 checks on the ECO bank and top
netlists. ``make eco-idle-power`` passes its 5: the gate-level workload
with the ECO bench sustains 3.264 loads a cycle at a load-to-use of 6,
and the idle window draws 2.058 mW against 28.262 mW, 7.28% (an
estimate, as above).

A first ``signoff run signoff/l1d_eco.toml`` on it was stopped after its
verdict was settled by two failures outside the pending list. ``frozen``
found one moved cell, ``_34119_``, which the stage's repair took from
INVx1 to INVx2 and legalization placed 0.8 um away and mirrored; it is
now listed under the frozen table's ``except`` with that reason.
``gatesim`` failed its 24 runs from an all-ones power-up and passed all 72
from three random ones: before reset every way's prediction tag is all
ones, which equals the late change's hash of an all-ones VA, and the
bank's one-hot assertion on the prediction is not gated by reset. Gating
it changes the synthesized ECO bank netlist (the assertion's logic is
part of it), so it waits for the next rebuild of the ECO bank and is listed
in ``signoff/pending``.

The second run, with the except and the pending row, read SIGNOFF FAIL on
one item: ``record``, because ``runs/signoff.csv`` had no row for
``l1d_eco`` yet. Of the rest, 27 checks passed, drc and mutants among
them, and three were open: ``electrical`` (6 pins at SS, worst
``_56353_/A1`` at 0.375 ns against 0.32, 3 at TT and 2 at FF),
``clocks`` (96.2 ps at TT on the same two gated leaves) and ``gatesim``.
``signoff run signoff/l1d_eco.toml --record`` then wrote the row; its
verdict is in section 6.6.

6.6 Sign-off record and flat timing of the late change
------------------------------------------------------

``signoff run signoff/l1d_eco.toml --record`` on run eco-top-60 (commit
6e06580's content) reads SIGNOFF OPEN: 27 checks pass, drc and mutants
among them, and the three open ones are those above, each on the pending
list. ``make flat-timing-eco`` on the sign-off outputs of eco-bank-6 and
eco-top-60 then PASSES its 8 checks: functional setup +6.3 ps at SS and
+192.8 ps at TT, functional hold +6.1 ps at TT and +3.7 ps at FF, and
shift setup and hold at every corner (worst +13.2 ps of hold at FF).

7. Top rebuilt with a leaf span bound (run top-61)
==================================================

Run top-61 rebuilt the top from synthesis at commit b0c3a69's content
(``make final-l1d views-l1d``, 8 threads): the tree's plan now bounds
every register leaf's span and buffers the ports that the SDC holds
constant, and the ECO stage swaps the driver of each net left over the
slew limit after its route and, at the top, repairs 20% inside the
limits with a 10 ps hold margin.

7.1 Clock leaves and scan_mode at the tree stage
------------------------------------------------

The tree builder had left two gated leaves at the ends of 74 um rows of
sinks (review row C10), and ``scan_mode``, held at 0 by the SDC, ran
276 um unbuffered to the reset synchronizer on the west edge (0.375 ns at
SS in run eco-top-60; the flow's port buffering and repair skip a
constant net). After ``clock_tree_synthesis`` the plan now splits each
register leaf whose sinks span more than 30 um either way at its widest
gap; the driver moves to the middle of its own group and a copy of it,
fed from the same net, drives each other group. Each port in
``static_ports`` gets a buffer at the middle of each group of its loads,
fed by a chain of buffers at most 60 um apart.

A first trial lifted the SDC's case analysis on ``scan_mode`` in the flow,
as for the scan enable. It timed ``scan_mode`` (625 ps of input delay)
through the reset synchronizers into the register port's clock domain:
setup at the tree stage read -425.5 ps before repair and -250.9 ps after,
on ``scan_mode`` to ``u_regs.reg_rdata[8]``. That build was stopped at
global route and not kept.

=============================== ========== ==========
Figure                          top-58     top-61
=============================== ========== ==========
Leaves split, buffers added     none       26, 28
scan_mode buffers               none       6
Worst leaf slew, TT, tree (ps)  57.9       32.3
Worst leaf slew, TT, grt (ps)   109.9      43.3
Leaf drivers stepped up         n/a        0
Register clock skew, SS, tree   n/a        34.9
Register clock skew, SS, grt    n/a        71.9
Setup at grt, SS (ps)           +39.4      +31.6
Hold at grt, FF (ps)            +13.1      +7.1
=============================== ========== ==========

The stages took 335 s (tree), 845 s (global route) and 60.0 minutes
(detailed route, 22.3 GB, 0 violations). The extracted route read setup
-50.2 ps and hold +5.9 ps, with 17 slew misses by the flow's count.

7.2 ECO stage of top-61
-----------------------

The stage swapped 537 cells to SLVT (setup +8.8 ps), found 20 register
inputs that an input port reaches within 20 ps of hold, added 92 buffers
and 20 port delay cells, resized 52 cells and routed every net again from
the guides in 52.5 minutes to 0 violations. After the route setup read
-15.6 ps and hold +9.0 ps; 20 more swaps (one of them for slew) gave
setup +11.8 ps and hold +9.0 ps. The worst clock leaf reads 35.5 ps at TT
(94.4 ps on top-60), but 17 pins stood over the slew limit.

The 17 pins are the loads of two nets whose drivers the stage's own
repair added before the route: ``load_slew11888`` (a BUFx6f) on 15 loads
and 49.9 fF of wire, 0.435 ns at SS, and ``load_slew11872`` (a BUFx2) on
5 loads and 30.9 fF. The timer saw no wire on them: the stage reads the
extracted parasitics, and a net that it or the repair creates has none
until it is routed. The driver swap after the route found these drivers
already SLVT. A probe that estimated every net from placement and read
the extraction over it again stopped in the repair with EST-0104
(inconsistent parasitics state), so the repair cannot mix the two. A
bound on wire length, which the repair takes from the placement's
geometry, was probed on top-61's final database at SS and FF:

============ ============= ============= ============= =============
Bound (um)   Buffers added Slew misses   Setup SS (ps) Hold FF (ps)
============ ============= ============= ============= =============
none         n/a           17            +11.8         +9.0
80           2,694         0             +12.0         +7.3
90           2,383         0             +11.8         +7.3
100          1,390         12            +11.8         +7.3
120          909           12            +11.8         +8.7
160          397           12            +11.8         +9.0
============ ============= ============= ============= =============

The top's stage now takes a bound of 90 um (``ECO_MAX_WIRE_l1d``; 0 for
the bank).

7.3 Sign-off and own checks on top-61
-------------------------------------

``signoff run signoff/l1d.toml --record`` on top-61 (commit b0c3a69's
content) first read SIGNOFF FAIL on one item, ``clocks``: every clock pin
met the slew limit, and the check failed because the pending row for the
clock slew had nothing left under it. With the row gone and the pending
rows renewed, the run again with ``--record`` reads SIGNOFF OPEN: 26
checks pass, drc and mutants among them (41 minutes in all at ``-j 4``),
and three are open:

* ``slack``: hold at the input ports, -18.5 ps at FF on 192 endpoints,
  -20.2 ps at SS and -18.4 ps at TT. Setup passes.
* ``electrical``: the 17 pins of section 7.2 at SS, 12 at TT and 10 at FF.
* ``levels``: the frozen bank's own run is OPEN.

The hold misses come from the port reference. The SDC counts port budgets
from the register nearest the mean clock arrival
(``at_mean_arrival``), which is picked when the SDC is read. The ECO
stage read the SDC before it read the extraction, so its pick was made
on wires of no length (``u_dtlb.held_page[0]``); sign-off reads the SDC
with the extracted wires, one corner a session, and picked
``u_regs.mispredicts[3]`` at SS, ``u_agu1.i_base[35]`` at TT and
``u_agu1.i_age[2]`` at FF, whose early arrival at FF is 307.5 ps. The
stage's port hold repair therefore saw 20 inputs within 20 ps of hold,
where sign-off found 192 short. In the modes with buffers the stage now
reads the SDC after the extraction; on top-61's database it then reads
hold -18.2 ps at FF and 427 inputs within 20 ps, as sign-off does. Run
top-60 had not shown the gap; the reference it picked happened to lie
near the mean. The final stage's report still reads the SDC before the
extraction, which changes only its figures.

``make scan-sim`` (46 checks), ``make reset-sim`` (8) and ``make
idle-power`` (5) pass on top-61's final netlists with the frozen bank:
3.264 loads a cycle, a load-to-use of 6 cycles and an idle ratio of
7.35% (2.073 mW against 28.201 mW, an estimate). ``make flat-timing`` on
the sign-off outputs of bank-route-5 and top-61 fails on hold: setup
passes at +11.6 ps (SS), functional hold reads -38.3 ps at TT (375
endpoints) and -31.5 ps at FF (378), and shift hold -2.6 ps at FF on two
endpoints, all from input ports, which the flat netlist's later mean
(section 6.1) adds to the reference gap above. ``runs/l1d_final.png`` is
now top-61's final GDS, drawn by ``make pictures``.

7.4 The late change's assertion and bank
----------------------------------------

The gate-level runs of ``signoff/l1d_eco.toml`` from an all-ones power-up
had stopped at the bank's one-hot assertion before reset (section 6.5).
The ECO patch now checks it only out of reset (review row E7). ``signoff
run signoff/l1d_eco.toml --only gatesim`` on eco-top-60's netlists with
the new patch passed every run: 24 of its 25 items passed, and the 25th
failed only because the pending row for it had nothing left under it.
The row is gone. Section 6.5 said that the assertion's
logic is part of the synthesized netlist; synthesis ignores assertions,
yet the edit changed the mapped netlist of the ECO bank (12,599 to 12,165
cells), and the cause was not looked into. The ECO bank's stage takes only
the new flops' names from it: it ran again (61.8 minutes) and wrote a
database byte-identical to eco-bank-6's, so nothing after it ran.
``signoff run signoff/l1d_bank_eco.toml --record`` on it (commit b0c3a69)
reads SIGNOFF PASS, 29 checks.

7.5 Late change at the top on top-61 (run eco-top-61), failed
-------------------------------------------------------------

``make eco-final-l1d eco-views-l1d`` timed top-61's database on the ECO
bank's views with the stage reading the SDC after the extraction and a
wire length bound of 90 um on its repair (commit b029113). The stage read
setup +11.8 ps, hold -18.2 ps at FF (the port reference of section 7.3)
and 20 slew misses, found 427 register inputs from ports within 20 ps of
hold, and added 3,065 cells: 427 port delay cells, 2,384 buffers on 1,801
nets longer than the bound, 254 hold buffers and the slew repair's own.

Two trials came first. The first, before the SDC's order was changed,
was stopped once the reference was understood. The
second ended the incremental global route, as the stage did before; it
was still in its maze passes after about 35 minutes on 5,309 changed nets, and
was stopped. The run recorded here took a new global route of every net
instead, which cleared its overflow in 13 passes; the detailed route took
53.2 minutes to 0 violations (61.2 minutes for the plan step in all,
23.7 GB).

=============================== ========== ===========
Figure                          top-61 eco eco-top-61
=============================== ========== ===========
Setup at SS, before swaps (ps)  -15.6      -135.8
Setup at SS (ps)                +11.8      -23.2
Hold at FF (ps)                 +9.0       -27.0
Slew misses (flow's count)      17         14
Register clock skew, SS (ps)    74.1       85.6
Worst clock leaf slew, TT (ps)  35.5       37.0
=============================== ========== ===========

Every hold miss at the top of the report ends at ``u_shadow3.pipe[1]``,
the gated leaf whose capture clock the full route of top-60 had also
moved (section 6.3), and the worst setup path is stage T. Whether the new
global route or the 3,065 cells moved that leaf was not separated. The
database was not signed off, and its figures replace none in the README.
The stage is back to ending the incremental global route, and make sets
no wire length bound (``ECO_MAX_WIRE_l1d=0``), so that the top's slew
misses on the stage's own new nets stay open. A bound that applies only
to the nets that the stage creates, and a route that keeps the clock
nets' wires, are the next steps; neither was built.

The late change's sign-off figures in ``runs/signoff.csv`` are still
those of run eco-top-60 (section 6.6), whose database this run replaced
in the build folder.

8. Bank fanout bound, the stage's own nets and port margins (runs bank-route-6, top-62)
=======================================================================================

8.1 Bank: fanout bound for repair (run bank-route-6)
----------------------------------------------------

The frozen bank's one open item was slew at FF on 22 pins (bank-route-5).
They are loads of one net, ``net2114``: a BUFx10 (``place2115``) on 59
AOI21 inputs of the fill way's select, spread over 12 x 14 um. Its driver
output reads 14.5 ps of slew and its far loads 332.9 ps, after 110.8 ps of
wire delay on 13.5 fF of wire: the extracted net has 185 resistors that
sum to 6.2 kOhm. Swapping the driver to SLVT or a BUFx12f left 21 and 19
pins over the limit, so the wire, not the driver, makes the slew. Of the
bank's 96 nets with more than 33 loads, 14 read 250 to 333 ps of sink slew
at FF on the routed database, the class that the correlation of
``correlation.rst``, section 3, found slowest once extracted. The 20%
repair margin did not cover them.

The bank's repair now bounds fanout at 32 (``repair_max_fanout`` in its
setup, applied as ``set_max_fanout`` by the flow's timing set-up at every
stage; the SDC sets none). The bound already acts in the timing-driven
global placement, which adds 211 cells. Run bank-route-6 is the bank of
run release-1 (section 8.3), built from an empty build folder at commit
792dbe0; a copy to global route in a scratch folder gave the same
figures.

=============================== ============== ==============
Figure                          bank-route-5   bank-route-6
=============================== ============== ==============
Setup at placement, SS (ps)     +97.9          +66.2
Setup at the tree, SS (ps)      +10.1          +11.6
Setup at global route, SS (ps)  +12.3          +5.5
Hold at global route, FF (ps)   +6.9           +7.6
Cells at global route           17,301         17,545
Detailed route (min)            73             77.3, beside other runs
Setup after the route, SS (ps)  -2.6           +9.0
Hold after the route, FF (ps)   +3.3           +5.8
Slew misses after the route     22             0
ECO stage                       39 swaps       nothing to mend
Sign-off verdict                OPEN           PASS
Worst slew at sign-off, SS (ns) 0.333 (FF)     0.230
=============================== ============== ==============

Setup after the route now reads 3.5 ps better than global route
predicted, and hold 1.8 ps worse. ``signoff run signoff/l1d_bank.toml
--record`` in that run reads SIGNOFF PASS: 27 checks pass; setup +9.0 ps
at SS, hold +5.8 ps at FF, 0 slew or capacitance misses, clock slew
36.4 ps at TT and IR drop 0.20%. The lock check read N/A there,
because the clone did not sit beside the locked limits; in the project's
own folder it passes.

8.2 Top: the stage's own nets and the port reference (run top-62)
-----------------------------------------------------------------

Run top-62 is the ECO stage of commit 792dbe0 on top-61's route
(``make final-l1d views-l1d`` in the build folder, 8 threads): the SDC
read after the extraction (section 7.3), and a wire length bound of
90 um on the nets that the stage creates or changes only, with every
other signal net marked do-not-touch for that repair.

The stage read setup -50.2 ps, hold -23.9 ps at FF and 17 slew misses.
Two swap passes took 537 cells to SLVT (setup +8.8 ps). It found 428
register inputs within 20 ps of hold at the input ports and added 569
cells: 428 port delay cells, 45 slew buffers (52 cells resized), 76 hold
buffers and 20 buffers under the bound on 1,084 new or changed nets. The
full route took 59.5 minutes to 0 violations (63.4 minutes for the plan
step, 23.8 GB). After it, setup read -72.7 ps and hold +2.2 ps; 60 more
swaps (3 for slew) gave setup +8.5 ps and hold +2.1 ps, with 4 pins over
the slew limit by the flow's count.

``signoff run signoff/l1d.toml`` (not recorded; the bank's views and
sign-off run are still bank-route-5's) reads SIGNOFF FAIL with 28 checks
passing. The slack check passes: setup +8.55 ps at SS, hold +2.1 ps at
FF and +8.9 ps at TT, so the port hold misses of top-61 (-18.5 ps at FF
on 192 endpoints) are gone. Electrical fails on 4 pins at SS and 1 at TT
and FF (``porthold_110/A`` 0.398 ns at SS, ``_40691_/A`` 0.325 ns); it
failed rather than stood open because the pending rows had been taken
out for the run. Levels is open on bank-route-5's verdict.
``make flat-timing`` on the same outputs:

====== ====== ====== ========= ========= =======
Mode   Corner Check  WNS (ps)  Failing   Status
====== ====== ====== ========= ========= =======
func   ss     setup  +8.3      0         pass
func   tt     setup  +194.5    0         pass
func   tt     hold   -10.2     2         FAIL
func   ff     hold   -10.4     2         FAIL
shift  ss     setup  +495.2    0         pass
shift  tt     setup  +697.9    0         pass
shift  tt     hold   +21.9     0         pass
shift  ff     hold   +13.3     0         pass
====== ====== ====== ========= ========= =======

Top-61 had read -38.3 ps at TT and -31.5 ps at FF on 375 and 378
endpoints, and -2.6 ps in shift.

The two flat misses end at ``u_bank_req.pending_data[73]`` from
``fill_data[73]`` and at ``u_agu0.i_base[9]`` (-0.4 ps). The first stood at
+20.8 ps on the route's extraction, just outside the 20 ps margin, so it
got no delay cell. The full route then moved its port net: the input's
drive and wire read 32.6 ps before and 19.5 ps after, so it ended at
+2.1 ps at the top and 12.5 ps lower in the flat netlist. The two slew
nets are a changed net and a new one: ``place9264`` (BUFx3) drives the
delay cell ``porthold_110`` 82 um away, under the 90 um bound, and
``load_slew11888`` (BUFx6f) drives 15 loads on 60.3 fF of wire whose
longest path is about 64 um.

Commit 7e3d4c0 sets the top's port hold margin to 35 ps, which covers
that move, with a trigger of 20 ps: the delay cells are added only when
an input stands under the trigger, so a second pass over a closed top
(the late change) does not route again for inputs that kept their
margin. It also sets the bound on the stage's own nets to 60 um. The
stage's plan on top-61's route, stopped before its route, found 504
inputs within 35 ps. The bound at 75 and then 60 um added 8 and 32
buffers to the 20 at 90 um, and split ``load_slew11888``'s net. No top
has yet been routed with these settings.

A post-route round was also tried on top-62's routed database: repair on
the extracted wires (8 buffers, 40 nets changed) and a route of the
changed nets only. Its router pass went over the whole die and had
reached 20 GB when the kernel's out-of-memory killer stopped it, beside
run release-1; it was not repeated.

8.3 Run release-1: ``make signoff`` from a clean clone of 792dbe0
-----------------------------------------------------------------

``make signoff`` now runs steps on different databases side by side
(``scripts/signoff_all.sh``): the bank's sign-off and the late change on
the bank beside the top's flow, the top's own checks beside its
sign-off, and every sign-off run with ``--record``. Run release-1 started
it in a clean clone of commit 792dbe0 with an empty build folder at
09:56 UTC.

The bank's steps ran to the end:

================= ======= ========== =========================================
Step              Result  Wall time  Verdict
================= ======= ========== =========================================
bank-flow         pass    89.3 min   (stages as in section 8.1)
bank-signoff      pass    15.2 min   SIGNOFF PASS, 27 checks
eco-bank-flow     pass    107.0 min  (its route 103.9 min, beside the top's)
eco-bank-signoff  FAIL    16.1 min   SIGNOFF FAIL: slack
================= ======= ========== =========================================

The late change on bank-route-6 added its 34 cells and routed the bank
again in full with 0 violations, but setup then read -10.8 ps at SS on
15 endpoints (``b1_fill`` through the fill way's select to a line's
clock gate), against +9.0 ps on the closed bank; hold stayed at +6.1 ps.
Bank-route-5 had closed at +34.7 ps after 39 swaps and kept +32.7 ps
through the same change (eco-bank-6). The closed bank therefore has to
carry the margin that the late change's full route takes: commit e730780
makes the bank's ECO stage swap to SLVT until every path keeps 30 ps of
setup. On release-1's routed bank that takes 101 cells to SLVT and gives
+53.6 ps at SS, with hold unchanged at +5.8 ps (the stage's plan, run
on a copy).

The top was built on bank-route-6's views. It read setup +23.2 ps and
hold +9.7 ps at the tree stage, +41.8 ps and +8.7 ps at global route
(22.7 minutes, beside the bank's runs), and after the detailed route
(76.1 minutes, 0 violations) setup -91.8 ps and hold -9.8 ps on the
extraction. Its ECO stage took 740 cells to SLVT (setup +17.6 ps), found
hold -7.6 ps at FF and added 275 buffers before its full route.

The top's ECO stage (commit 792dbe0's: 20 ps port margin, 90 um bound)
found 35 slew misses and 175 port inputs within 20 ps on the extracted
route, took 740 cells to SLVT, added 275 cells (175 port delay cells)
and routed in full in 54.7 minutes to 0 violations. After the route and
244 more swaps it read setup +7.8 ps, hold -3.6 ps at FF and 66 slew
misses by the flow's count, up to 0.565 ns. The worst sit on nets that
the stage's own repair made: ``load_slew13007`` (a BUFx6f on 12 loads),
``max_length13083`` (a BUFx2 that the wire bound put before three scan
enable buffers, 0.448 ns at ``sebuf_1_3/A``) and ``wire13010``. The
repair builds those nets on the placement's estimate, which on this top
reads M3, M4 and M6 18 to 25% lighter than the extraction
(``correlation.rst``, section 5). The 60 um bound of commit 7e3d4c0 is
not enough on its own; the top's estimate needs the fitted capacitance.

The top's steps: top-flow passed in 175.3 minutes (the ECO stage's plan
included); ``make scan-sim``, ``make reset-sim`` and ``make idle-power``
passed on its final netlists; ``signoff run signoff/l1d.toml --record``
read SIGNOFF FAIL with 26 checks passing (50.4 minutes at ``-j 4``):

* ``slack``: hold -3.6 ps at FF on one scan path inside the DTLB
  (``u_dtlb.slot[7].page[5]`` to ``u_dtlb.slot[2].page[7]``'s SI), after
  the full route. Setup +7.8 ps at SS; no input port misses hold.
* ``electrical``: slew at 66 pins at SS (38 at TT, 30 at FF), the nets of
  the stage's own repair named above.
* ``levels`` passes, on bank-route-6's SIGNOFF PASS.

The late change at the top (eco-top-flow) started its own full route of
30 buffers on the ECO bank's views and was still running when the session
ended, so the run has no ECO top, no late-change sign-off at the top and
no flat timing: ``scripts/signoff_all.sh`` had flat timing wait for the
late-change top, which it no longer does.

8.4 The top's estimate: fitted capacitance (not yet routed)
-----------------------------------------------------------

From the comparison of ``correlation.rst``, section 5, the top's flow now
raises the estimate's capacitance on M3, M4 and M6 to the fitted values
(0.190, 0.223 and 0.220 fF/um) and the signal wire's to 0.191 fF/um
(``layer_capacitance_fit`` and ``signal_wire_rc_fit`` in the top's
setup, applied by the flow's timing set-up). A copy of top-61's
floorplan taken through the stages with it (bank-route-5's views) read:

=============================== ========== ==========
Figure                          top-61     fitted
=============================== ========== ==========
Cells after placement           38,776     39,223
Setup at placement, SS (ps)     +54.2      +47.9
Setup at the tree, SS (ps)      +11.6      +14.9
Hold at the tree, FF (ps)       +9.5       +10.0
Setup at grt before repair (ps) -60.9      -74.1
Setup at global route, SS (ps)  +31.6      +28.3
Hold at global route, FF (ps)   +7.1       +12.2
Overflow at global route        0          0
Cells at global route           43,624     44,915
Cell area at global route (um2) 5,413.9    5,525.2
=============================== ========== ==========

Global route's repair now works on the heavier wires and still ends
with +28.3 ps of setup, for 1,291 more cells (2.1% more area). No top has
been routed with the fitted values, so the step from global route to the
extraction is not yet measured on them.
