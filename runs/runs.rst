.. ===========================================================================
.. runs.rst : implementation runs and their records
.. ===========================================================================

==================
Knot-ZSC runs
==================

1 Run table
===========

Every run is on ASAP7 with NUM_CORES = 4, timed at SS (0.63 V, 100 C) with
5% OCV and 27 ps setup uncertainty, after global placement and timing repair.
Slack figures are the flow's own (one corner, ideal clocks, placement
parasitics), not sign-off figures. Hold, DRC and area after routing are not
measured yet, because no level has been routed. The runs are listed in the
following table.

=== ======== =============================================== ======== ======== ======== ======== ============ ======= =========
Run Level    Change                                          Stage    Cells    WNS ps   TNS ps   GRT overflow Util. % SLVT %
=== ======== =============================================== ======== ======== ======== ======== ============ ======= =========
1   zsc_lane first full placement, banks in a row (north)    place    49,275   -60.6    -831     0            54.5    32.3
2   zsc_eq   first full placement, banks in a row (north)    place    58,109   -88.5    -452     0            53.1    24.1
3   zsc_top  floorplan and grid on abstracts of runs 1, 2    pdn      n/a      n/a      n/a      n/a          n/a     n/a
4a  zsc_lane bank trial: row along the north edge            place    44,286   -79.6    -35,287  0            55.3    2
4b  zsc_lane bank trial: four columns of two, west edge      place    43,545   -75.2    -22,426  0            54.8    2
5   zsc_lane columns; SLVT recovered after repair            place    41,384   -23.7    -244     0            54.4    15.2
6   zsc_eq   row; SLVT recovered after repair                place    44,295   -75.2    -216     0            52.9    14.5
9   zsc_eq   port registers moved to their pins              place    44,110   -23.0    -30      0            52.8    14.7
10  zsc_lane final scripts, LANE_MULTS = 1                   place    41,460   -23.4    -159     0            54.4    15.6
11  zsc_top  on abstracts of runs 9, 10                      place    23,127   -352.9   -3,100   86,317       68.9    9.4
12  zsc_top  stream handshakes straight from registers       place    23,183   -190.0   -2,982   97,379       68.9    12.2
13  zsc_top  port stages in RTL, port cells moved to margins place    24,607   -236.7   -621     118,109      n/a     8.1
=== ======== =============================================== ======== ======== ======== ======== ============ ======= =========

Runs 7 and 8 were cut short when the RTL changed under them and are not
listed. The cell counts at synthesis are given in section 2.1. The top's cells
are its own; its utilization counts the partitions and the store.

2 Records
=========

2.1 First synthesis and LANE_MULTS
----------------------------------

The first synthesis (ORFS Yosys, CORNER = WC, RVT first with LVT and SLVT,
empty ADDER_MAP_FILE, -noabc, clock gates by Yosys clockgate with ICGx1)
gave the following counts, which include the macros.

======== ======= ======== ======================================================
Level    Cells   Estimate Note
======== ======= ======== ======================================================
zsc_lane 48,163  25,000   two multipliers, each zsc_m31_mul 4,630 cells
zsc_eq   49,966  19,000   EQ_MULTS = 3
zsc_top  24,021  10,000   own cells; the 32-word sout buffer is 15,071 
======== ======= ======== ======================================================

Each multiplier is 4,630 cells, so one multiplier brings the lane nearest its
estimate (about 43,500) and LANE_MULTS was set to 1. The lane's microcode
then takes 121 + 88 cycles a pair, and the equality partition's weighting (12
products a set) fits in one multiplier as well (108 cycles a set), so
EQ_MULTS was set to 1 too. After both changes the lane synthesizes to 40,034
cells (run 10). The counts stay well above the estimates because the register
file and pair buffer alone hold 3,072 flops, and the lane has about 6,000.
The locked round-cycle goal of 16,000 was set for two multipliers, and the
measured 27,353 cycles stand in signoff/pending against it.

2.2 Bank arrangement of the lane (run 4)
----------------------------------------

Both arrangements of the plan were carried to global placement and timing
repair on one netlist (SLVT barred in synthesis for the trial). The columns
arrangement halves the multiplier-to-register-file distance and has less
congestion on every layer, so it was kept.

============================== ====================== ======================
Figure                         Row, north edge        Columns, west edge
============================== ====================== ======================
WNS ps                         -79.6                  -75.2
TNS ps                         -35,287                -22,426
mul to regfile slack ps        188.8                  216.2
mul to regfile distance um     55.4                   27.5
GRT usage total / M4 / M5 / M6 22.3/20.5/15.8/12.3 %  20.2/15.4/13.7/7.5 %
============================== ====================== ======================

2.3 SLVT share (runs 1, 4, 5)
-----------------------------

Run 1 allowed SLVT in synthesis and reached 32.3% SLVT, over the 25% limit.
Barring SLVT in synthesis (run 4) gave 2% but TNS of -22 to -35 ns. Its
histogram showed about 8,000 of 15,938 SLVT cells with more than 150 ps of
output slack, so run 5 allowed SLVT in synthesis and swapped every SLVT cell
with more than 150 ps of slack to LVT after repair: 15.2% SLVT and WNS
-23.7 ps.

2.4 Port registers of the equality partition (runs 6, 9)
--------------------------------------------------------

In run 6 the worst paths were port paths: the tau_zero register stood
135 um from its pin (arrival 230 ps against 155 ps required). The flow now
moves each port register, through up to six single-fanout cells, next to its
pin after global placement.

========= ======= ======
Figure    Run 6   Run 9
========= ======= ======
WNS ps    -75.2   -23.0
TNS ps    -215.5  -30.4
========= ======= ======

2.5 Scan enable fanout (run 1)
------------------------------

The first attempt of run 1 was stopped: repair_design chained scan_en through
45 BUFx16f cells (1.85 ns) and WNS on the SE pins was -1,036 ps. The flow now
sets a maximum fanout of 24 before placement, which builds a buffer tree.

2.6 Top level (runs 3, 11)
--------------------------

The top's grid needed three attempts. Core M6 straps ran 0.34 um into the
partitions' obstruction at the west margin, so the top has no M5 or M6
straps and its rows reach M7 by via stacks. The store's M4 supply pins were
then unconnected (PSM-0038), and its own M5 straps, parallel to M7, got no
via, so the store's grid has M5 and M6 straps with M6 to M7 vias. After that
every supply shape was connected (PSM-0040).

Run 11 missed by 352.9 ps. The failing endpoints were outputs driven
combinationally from the reset inputs: sin_ready, tr_in_ready and
tr_out_valid (core_rst_n through the synchronizer's clear arc) and
ahb_hreadyout and ahb_hresp (fabric_rst_n pin). The stream handshakes now come
straight from their registers (RTL change "Drive the stream handshake outputs
straight from their registers"). The AHB-Lite outputs keep the pin term,
because the bus requires hreadyout high during reset, and their path is left
to placement beside the north-edge pins.

Global routing of run 11 ended with 86,317 overflow (M2 36.8k, M3 14.7k,
M4 7.9k, M5 15.4k, M6 4.4k, M7 7.2k). Of the first 20,000 markers, 16,000 lay
over u_eq, u_lane0 and u_lane1, where the abstracts leave no horizontal
layer, and 2,000 in the two channels. Above a partition the top has only M7,
which is vertical, so every horizontal top-level wire must use a channel or a
margin. This is the case of the design review's findings R9 and S1, and the
top floorplan needs the per-layer channel budget of the specification
(section 7) before it can route. It is open.

2.7 Port stages of the top (runs 12, 13)
----------------------------------------

With the stream handshakes driven from their registers, run 12 missed by
190.0 ps. Its worst path ran from tr_out_ready through 218 ps of wire into
u_tr's FIFO counters, because the logic behind the port was placed far from
the east pins:

.. code-block:: text

   500.0  500.0 v input external delay
    12.2  512.2 v tr_out_ready (in)
   218.0  814.2 v u_tr/wire18894/Y (BUFx16f_ASAP7_75t_SL)
          1031.0   data arrival time
           841.0   data required time
          -190.0   slack (VIOLATED)

Run 13 tried two fixes together. In the RTL every stream and transcript input
went straight into a flop and every output came from one, and after global
placement the cells on each side's port nets were moved into boxes in the
margins (fence regions made global placement diverge, GPL-0304). TNS improved
from -2,982 to -621 ps, but WNS fell to -236.7 ps: sin_ready's compare of a
13-bit count against the table length stayed inside, 480 ps of wire from the
west pins, and the north box (the width of u_eq) pulled the fabric_rst_n
cells away from the north pins, so ahb_hreadyout missed by 133 ps. The
sending ports of that RTL also dropped valid for a cycle when a word was not
taken, which a valid/ready sink does not expect. Run 13 was rejected and
nothing of it was kept. The next attempt should compute sin_ready from a
down-counter of beats remaining, place the port logic by fences that the
placer accepts, and keep the AHB-Lite reset path next to its pins.

2.8 Function checks and surviving mutants
-----------------------------------------

signoff's function checks were run with --only lock,design,bench,coverage,
mutants on each level (commit of this record). The partitions are tested
where they stand in the top's bench, and each also runs its own unit bench
as an extra bench.

======== ============== ============== ================ ==================
Level    Bench          Coverage       Mutants (all)    Mutants (control)
======== ============== ============== ================ ==================
zsc_top  11 of 11 pass  99.9% / 98.8%  30 of 30         20 of 20
zsc_lane 12 of 12 pass  pass           30 of 30         20 of 20
zsc_eq   16 of 16 pass  pass           30 of 30         19 of 20
======== ============== ============== ================ ==================

The first draws left survivors, and each got a better test. At the top, hrdata
in a write response (the interface now states it is 0) and a root gate
closing while tr_out held a word (an ABORT with a word waiting). In the lane,
the write priority between a product and an add due one cycle later on each
register, and a bank load leaving the pair buffer unchanged. In zsc_eq, a
check that sum_room is low while busy covers it. One survivor is open: in
zsc_eq's sequencer, rtl/zsc_eq_seq.sv line 384, the write-back tracking pipe
stuck at 1 changes no value that the benches check. It most likely only adds
stalls, and no bench bounds the partition's cycle counts yet.

3 Clock tree, routing and sign-off
==================================

From run 14 on, the flow continues past placement: clock tree (SS, TT and FF
loaded, setup and hold repair), global route with repair on its parasitics,
detailed route, extraction and GDS. The runs are listed in the following
table. Slack figures marked "flow" are the flow's own after extraction;
those marked "sign-off" come from a whole `signoff run` of the level.

=== ======== ============================================== ============ ========= ================== ========= ===========
Run Level    Change                                         Figures      Setup ps  Hold ps SS/TT/FF   DRC       Verdict
=== ======== ============================================== ============ ========= ================== ========= ===========
14  zsc_lane clock-tree trials on the placement of run 10   tree, SS     n/a       n/a                n/a       n/a
15  zsc_top  global-route trials on the placement of run 13 global route n/a       n/a                n/a       n/a
16  zsc_lane first route: memories off the tree, SS and FF  sign-off     -24.2     -16.9/-23.5/-27.4  0         FAIL
17  zsc_top  port stages kept whole and moved to margins    place, flow  -233.0    n/a                n/a       n/a
18  zsc_eq   first route: side pins below the banks         sign-off     -38.6     -38.8/-42.4/-43.0  0         FAIL
19  zsc_lane second route: TT loaded, 20% slew margin       sign-off     -34.9     -15.8/-26.0/-27.4  0         FAIL
20  zsc_top  register-to-register port crossings, pins      place, flow  -65.3     n/a                n/a       n/a
21  zsc_top  whole sign-off run on the unrouted top         sign-off     n/a       n/a                n/a       FAIL
27  zsc_lane resized core, ECO stage after routing          sign-off     -10.1     -14.3/-21.4/-24.7  0         FAIL
28  zsc_eq   resized core, sums on the south face, no ECO   sign-off     -36.9     -59.4/-59.3/-58.7  0         FAIL
29  zsc_lane port hold budget, M5 every 1.8 um, ECO full    sign-off     -6.8      +19.8/+10.8/+0.8   0         FAIL
30  zsc_eq   per-lane eqv copies, port hold budget, ECO     sign-off     -66.3     see section 3.10   0         FAIL
31  zsc_top  on the views of runs 29 and 30                 sign-off     -3,348    -366.7 (SS)        137 route FAIL
32  zsc_top  new port stage, trunk net names, fence buffers final, flow  -1,221.9  +8.1/-45.9/-80.7   105 route n/a
=== ======== ============================================== ============ ========= ================== ========= ===========

3.1 Clock tree of a partition (run 14)
--------------------------------------

The tree builder puts memories and clock gates on one tree and balances the
register tree against it. On the lane it padded the register tree with 13
delay buffers (230 ps at SS) to match the slowest bank, which stands at the
far west edge. Trials on the placement of run 10 gave the following latencies
of the register clock pins at SS.

========================================== ====== ====== ====== ======
Tree                                       Min ps Median p95 ps Max ps
========================================== ====== ====== ====== ======
stock                                      301    417    443    451
stock, -no_insertion_delay                 237    368    411    416
stock, clock gates ICGx4 (LVT)             286    404    428    436
memories' clock pins off during the tree   262    280    296    349
memories off, -no_insertion_delay          158    300    314    339
========================================== ====== ====== ====== ======

The flow takes the memories' clock pins off the net while the tree is built
and hangs each on a buffer of its own, fed from the nearest buffer of its
original clock net. With the memory's long wire on a leaf net, that leaf's
registers (load_addr_q, in the south-east corner) arrived 39 ps (SS) and
43 ps (FF) after the mean, and hold at load_addr missed by 63 ps at FF after
the tree, so the buffer now stands beside the leaf. -balance_levels changed
nothing.

3.2 Global routing of the top (run 15)
--------------------------------------

Over a partition the top may use M7 only, which is vertical. On the placement
of run 13, FastRoute left M7 almost unused there: guides over u_eq held
7,852 um of M3 (where the partition leaves no capacity) and 344 um of M7. A
net from the top region to the north margin (u_regs/net16799) ran 190 um on
M3 over u_eq, jogging on M2 at both ends. The same placement gave these
overflows:

====================================== ================ ===================================
Router and layers                      Total overflow   Note
====================================== ================ ===================================
FastRoute, M2 to M7                    118,109          M2 54k, M3 15.7k, M4 19.2k, M5 17.0k
FastRoute, M2 to M8 (probe only)       18,163           M7 18,747 um and M8 8,187 um over u_eq
CUGR, M2 to M7                         6,328            6,167 nets; worst at M6 (390, 209) um
====================================== ================ ===================================

The lock allows no signal above M7 at the top, so M8 was a probe only. The
top's global routing uses CUGR (GLOBAL_ROUTE_ARGS = -use_cugr).

3.3 First routed lane (run 16)
------------------------------

The lane routed with no violation after six detailed-route iterations
(13,258 after the first), and its GDS merged with the banks as empty cells.
A whole sign-off run found the following (numbers from its report).

=============== ============================================================
Check           Result
=============== ============================================================
routing, drc    0 router violations, 0 DRC markers on 73 of 361 windows
lvs, equiv      pass
clocks          latency 286 ps, skew 38.9 ps, clock slew 25.8 ps, port skew 16.7 ps
ir, power       0.44% drop (3.07 mV), 64.0 mW of which 56.3 mW banks
slack           setup -24.2 ps (29 endpoints, column_e1 to a bank address);
                hold -16.9, -23.5, -27.4 ps at SS, TT, FF (69, 260, 294
                endpoints; worst at load_addr, whose register sits at the
                tree's far corner)
electrical      88 pins over the 320 ps slew limit (u_pbuf words, 576 ps)
structure       12 unread inputs (bit 31 of each limb, bits 11:8 of an
                instruction), now listed with their reasons
rtl             1,008 of 5,901 registers' next states differ from the RTL
                (u_pbuf.words[1]) while 756 RTL registers have no partner;
                the bench passes on the final netlist (gatesim), and the
                cause is not found yet
=============== ============================================================

The flow had loaded SS and FF only, so TT hold was never repaired, and
repair on global-route parasitics did not leave room for the slew that the
extracted wires show. The back end now loads SS, TT and FF and keeps a 20%
slew margin (run 19). An ECO stage on the routed database (repair on the
extracted parasitics, incremental global route, the touched nets' wires
destroyed) was tried twice and dropped: its detailed route started from
658,171 violations with fill placed first and from 1,054,982 with fill
after, and was stopped.

3.4 Port stages of the top in the margins (run 17)
--------------------------------------------------

The port stages are kept as modules through synthesis (SYNTH_KEEP_MODULES),
so that every one of their cells carries the instance name, and are moved
into the margin beside their pins after global placement. Placement regions
could not be used: the global placer diverged on them (GPL-0304, counting
14,256 um2 of fixed area in a 2,618 um2 margin that holds only taps), and the
detailed placer found no site for 3,654 other cells left in the margins.

================================================= ======== ======== ============
Placement                                         WNS ps   TNS ps   CUGR overflow
================================================= ======== ======== ============
registers only moved (logic kept its own names)   -272.9   -972     72,294
port stages kept whole                            -292.7   -7,128   27,189
moved cells pulled to their pins' other ends      -233.0   -8,260   26,713
================================================= ======== ======== ============

The worst path was u_sout's one-hot beat mux, 250 um of wire and the send
stage's output mux in one cycle, so every crossing between a port stage and
the core was made register to register (commit "Port stages: every crossing
to the core register to register"). The congestion map of the last placement
(runs/pictures/zsc_top_congestion.png, scripts/congestion_map.py) showed the
horizontal channel over capacity along its whole length and the vertical
channels at the crossing: ``sin_`` and ``sout_`` both took the channel's west half.
The west edge now puts ``sout_`` pins in its lower part, so that ``sout_`` leaves
through the south margin.

3.5 First routed equality partition (run 18)
--------------------------------------------

Placed with its side pins along the whole face, the partition's port
registers beside the row of banks were legalized up to 100 um from their pins
and input paths missed by 61 ps at global route. With the side pins kept
below the banks the clock tree stage ended at -3.4 ps and global route at
-2.0 ps. The partition routed with no violation. Its whole sign-off run found
setup -38.6 ps at SS (13 endpoints), hold -38.8, -42.4 and -43.0 ps at SS, TT
and FF (505, 640 and 644 endpoints, worst at the sum inputs), 68 pins over
the slew limit, 0.79% IR drop against its 0.5% share at the north-east
corner beside the banks, one register (u_seq.b_skip) whose next state differs
from the RTL in the comparison, and 20 unread inputs (bit 31 of each limb,
now listed). Clock latency 291 ps, skew 59 ps, port skew 27.7 ps; 0 DRC
markers, LVS pass; power 62.8 mW of which 56.3 mW banks. The project's own
checks on the routed partition: scan shift PASS (4 chains, 5,352 flops),
four-state reset PASS, utilization 54.3% against 52 +- 2 (FAIL), SLVT 13.8%.
A second whole run on the same layout, with the unread inputs listed and
recorded in runs/signoff.csv, passed 23 checks (clocks among them, and
mutants); slack, electrical, ir and rtl stay open.

The hold misses of both partitions sit at inputs whose registers are clocked
late against the mean arrival that the port budget counts from. With 80% of
the period outside, the window for the input path is about 155 ps at SS, and
a register 40 ps late asks for about 70 ps of delay at FF, which needs about
130 ps at SS. Hold repair stops there (RSZ-0064). The next step is to drive
the port registers' leaves from earlier nodes of their branch, so that they
sit at the mean.

3.6 Clock tree of the top (run 20)
----------------------------------

With every crossing register to register and ``sout_`` kept to the lower west
edge, the top placed at -65.3 ps (TNS -1,325 ps). Two clock trees were tried
and neither was kept:

============================================ ============ ============ ==============================
Tree                                          Setup SS ps  Hold SS ps   Cause
============================================ ============ ============ ==============================
stock, partition views from placement         -9,298       -1,814       zsc_eq's placed view gave its
                                                                        clock pin 1,088 fF, so the
                                                                        root gate's slew was 16.9 ns
stock, -no_insertion_delay                    -853         -314         top registers at 289 to 868 ps
                                                                        (median 760 ps at SS)
============================================ ============ ============ ==============================

The second tree's worst setup path was a scan-shift hop from the west margin
to the east margin, timed at the functional period because the flow leaves
scan_en free. Its hold repair met 8,677 endpoints and was stopped after 5,540
buffers. The top's sinks are spread over the whole die (port stages and
their clock gates in three margins, the core in the top region), and the
tree builder spans them with one H-tree of up to eight levels. The top needs
a planned trunk: root gates beside core_clk, a branch of its own to each
margin and to each partition pin, and the partitions' insertion (286 and
291 ps) added on the top's own branches.

3.7 Second routed lane and the unrouted top's run (runs 19, 21)
----------------------------------------------------------------

Run 19 repeated the lane's back end with SS, TT and FF loaded and a 20% slew
margin in repair on global-route parasitics. Its whole sign-off run
(recorded in runs/signoff.csv) passed 24 checks, among them routing, drc,
lvs, equiv, structure, crossings, clocks (latency 285 ps, skew 39.8 ps, port
skew 17.6 ps), ir (0.44%), power (64.0 mW), gatesim, bench, coverage and
mutants (30 of 30, 20 of 20). Slack, electrical and rtl stay open:

========== ================================= =================================
Item       Run 16                            Run 19
========== ================================= =================================
setup SS   -24.2 ps, 29 endpoints            -34.9 ps, 14 endpoints
hold SS    -16.9 ps, 69 endpoints            -15.8 ps, 29 endpoints
hold TT    -23.5 ps, 260 endpoints           -26.0 ps, 293 endpoints
hold FF    -27.4 ps, 294 endpoints           -27.4 ps, 294 endpoints
slew       88 pins, worst 576 ps             64 pins, worst 588 ps
========== ================================= =================================

Loading TT in the flow did not move the TT hold misses, which are the input
registers' late clock (section 3.5), and the slew margin left the pair
buffer's data pins as they were. The project's own checks on the routed lane:
scan shift PASS (4 chains, 5,827 flops), four-state reset PASS, utilization
56.5% against 54 +- 2 (FAIL), SLVT 14.4%.

Run 21 is a whole sign-off run of the top without a routed database. Lock,
design, bench (11 runs), coverage and mutants (28 of 30, 20 of 20) pass, and
gatesim passes on the synthesized netlist; every check that needs final.odb
or final.gds is open in signoff/pending, and size failed only on a pending
row that no longer applies (removed).

3.8 Planned clock trunk and congestion of the top (runs 22 to 25)
-----------------------------------------------------------------

The ``sin_`` and ``sout_`` stages now hand the core 128-bit words, so 146 and
132 wires cross between each stage and the core instead of 274 and 260. The
top was synthesized again with register arrays mapped word by word, placed on
the base outline of specification section 7.1, and given the planned clock
trunk of flow/scripts/clock_plan.tcl: a root buffer at core_clk, the six root
gates at a hub 60 um north of it, chains of SLVT buffers every 110 um along
the channels to each partition's clock pin and to the margins, and one tap
for the clock gates and one for the registers in each zone. The tree builder
grows trees below the taps only, and each branch is then padded with delay
cells to the latest one, a partition counting its mean register arrival
behind the pin (310 ps for the lane, 315 ps for zsc_eq). Figures are the
flow's own at SS, with placement parasitics.

===== ====================================================== ========= ========== =========== ==========================
Run   Change                                                 Placed ps CUGR       Branches ps After the tree (SS)
===== ====================================================== ========= ========== =========== ==========================
22    128-bit stage crossings, one tree per zone              -53.1     16,346     not kept    setup -619, hold -513
23    ``sout_`` row buffer fenced to the south of the region   n/a       170,504    not built   not built
24    tr_in pins below, tr_out above on the east edge         +3.5      21,904     569 to 617  setup -185, hold -197
25    separate taps for gates and registers, 110 um chains    +3.5      2,549      532 to 570  setup -186, hold -156
===== ====================================================== ========= ========== =========== ==========================

Run 22's tree left two faults. The tree builder cloned a clock gate whose
registers lay far apart but, given a list of nets, grew no tree below the
clone, which drove 109 registers at 532 ps; such nets now get a level of
leaf buffers. The flow's bound on the clock crossing also took precedence over
the multicycle of scan_en at the fabric domain's enables (-679 ps), and scan
hops across the die were timed at the functional period; both get ten
periods in the flow's own mode, which sign-off does not use. Fencing the row
buffer into the south half of the top region (run 23) crowded the region and
was dropped. With one tap for a zone, a gate's subtree arrived up to 270 ps
after the registers of the same tap (run 24), because the tree builder does
not balance them when given a list of nets. Separate taps brought every
branch to within 38 ps at SS (run 25), with the north lanes' registers at
559 ps, the latest branch.

After the tree, run 25's repair reached -97.4 ps of setup at SS and +8.6,
+11.9 and -0.6 ps of hold at SS, TT and FF, with 9,610 hold buffers, mostly
at the stream, transcript and AHB-Lite inputs (a minimum input delay of 0
from the mean arrival) and at the lanes' unload outputs into the ``sout_`` row
buffer. Global routing did not close. The global-route layer adjustment of
0.25 on every layer left 21,904 overflow on run 24's placement. The channels
hold only repeaters, so M4 to M7 now keep nine tenths of their tracks and M2
and M3 keep room for pin access (0.7 and 0.5), which left 2,549. The global
route stage on run 25's tree, with 30 iterations, ended at 3,173 overflow and
then stopped in repair (RSZ-0074, a net routed to 7 of its 8 pins). Trials of
0.6/0.3/0.1 and 0.5/0.2/0.05 on that tree left 2,469 and 2,116.

The overflow stands at the junctions of the vertical channels with the
horizontal channel (CUGR's bottleneck near x = 186 um, y = 200 um, on the
vertical layers). Each junction carries the north lane's buses to the top
region (313 wires) and the lower lane's eqv and sum to zsc_eq (256 wires),
571 vertical wires against about 514 usable tracks (M3 at half, M5 and M7 at
nine tenths). The lower lanes' sums therefore move to the ends of zsc_eq's
south face, which leaves 441 wires in each junction. The top was not routed,
since detailed routing starts only from a global route without overflow.

3.9 Partitions resized, top on their abstracts (runs 26 to 28)
--------------------------------------------------------------

Both partitions were built again from synthesis (runs 27 and 28) with
register arrays mapped word by word, so that every flop keeps its RTL name
(sign-off's rtl comparison had failed on the pair buffer and the register
file, whose words synthesis had merged into wide rows, and on a register that
it had folded into a ROM's read port), with their cores planned at 51.5% and
49.5% for 54% and 52% after routing, leaf clusters of at most 20 um, and the
ECO stage after routing. zsc_eq also has M5 straps every 1.8 um (its IR drop
was 0.79% beside the bank row; the grid rebuilt on run 18's layout read
0.29%) and the lower lanes' sums at the ends of its south face. The flow's
figures at SS, TT and FF are given in the following table.

======================== ============================== ==============================
Stage                    zsc_lane (run 27)              zsc_eq (run 28)
======================== ============================== ==============================
die                      185.76 um square               190.08 um square
placed utilization       51.9% (plan 51.5%)             not recorded
clock tree and repair    setup -47.9 ps, hold -35.8 ps  setup -23.6 ps, hold -55.7 ps
                         (3,496 hold buffers)           (2,577 hold buffers)
global route             0 overflow; setup -7.6 ps,     0 overflow; setup -31.0 ps,
                         hold -27.8/-32.7/-34.8 ps      hold -94.8/-88.4/-85.2 ps
detailed route           0 violations (34 min)          0 violations (45 min)
ECO                      503 cells, 15,263 nets; 0      stopped on DRT-1231, skipped
                         violations                     (ECO_REPAIR = 0)
======================== ============================== ==============================

The hold misses that repair leaves are at the input registers (eqv_data_q in
the lane, sum_word in zsc_eq). In the lane the eqv registers stand in a
column at the north-east corner, at the end of the tree's longest branch, and
their leaf stage took 69 ps at SS and 61 ps at FF, mostly wire from the level
above, so they are clocked up to 65 ps after the mean arrival at FF, from
which the input's minimum delay of 0 counts; smaller leaf clusters did not
change that. In zsc_eq the sums now enter at the south face's corners, and
their hold misses grew from 43 to 95 ps. The first ECO on run 27 stopped in
detailed routing with DRT-1231 (a pin beside an inserted cell without an
access point), so the stage now also routes again the nets of every cell
within 1.5 um of a changed one, and run 27's ECO then routed clean. On run 28
the same error came back at a scan-enable pin in the first pass, so zsc_eq
passes its routed database on unchanged (ECO_REPAIR = 0) until the stage
handles it.

The whole sign-off run of run 27 (recorded in runs/signoff.csv) passed 22
checks. Against run 19 it is given in the following table.

============== ================================== ==================================
Check          Run 19                             Run 27
============== ================================== ==================================
setup SS       -34.9 ps, 14 endpoints             -10.1 ps, 3 endpoints
hold SS/TT/FF  -15.8/-26.0/-27.4 ps               -14.3/-21.4/-24.7 ps
electrical     64 pins over the slew limit        PASS (only the pending row failed)
rtl            1,008 registers differ             PASS (only the pending row failed)
ir             0.44%                              0.60% at the bank clock buffers
clocks         latency 285 ps, skew 39.8 ps       latency 280 ps, skew 56.2 ps
power          64.0 mW                            63.5 mW
============== ================================== ==================================

The rtl comparison and the slew limit are met, and the pending rows that
covered them are removed. The drop now peaks at the bank clock buffers
beside the banks' pins, the cause found in zsc_eq, and the lane's grid needs
the same denser M5 straps. The smaller leaf clusters raised the skew from
39.8 to 56.2 ps (sign-off's clocks check passes; the partition's own share is
40 ps) and did not remove the input hold misses. The project's own checks on
run 27: utilization 53.7% against 54 +- 2 (PASS), SLVT 17.0%, scan shift PASS
(4 chains, 5,827 flops), four-state reset PASS.

The whole run of run 28 (zsc_eq, on the RTL before the per-lane eqv copies,
without the ECO) passed 21 checks. Its IR drop fell from 0.79% to 0.24% with
the denser M5 grid, and the rtl comparison passes; both failed only on their
pending rows, which are removed. Setup reads -36.9 ps at SS, and hold at the
sum inputs grew to -59.4 ps, since the sums now enter at the south face's
corners. The 64 slew misses stay, because the ECO that repairs them was
skipped, and two clock pins beside the bank clock buffers read 92.9 ps of
slew at TT (limit 60 ps). Clock latency is 325 ps and skew 97 ps (run 18: 291
and 59 ps), so the 20 um leaf clusters are to be undone. The project's own
checks on run 28: utilization 52.3% against 52 +- 2 (PASS), SLVT 12.0%, scan
shift PASS (4 chains, 5,351 flops), four-state reset PASS.

Run 26 is the top, placed in a scratch folder on LEFs written from the two
placed partitions and on the previous timing views, after the transcript
stages were also narrowed to 64-bit halves. Its global route (CUGR) left 765
overflow with 0.7 and 0.5 on M2 and M3, and 461 with 0.6 and 0.3 (393 with
0.2 on M3), against 2,549 on run 24's placement, all at the junctions of the
vertical and horizontal channels. Each junction still carries the north
lane's buses to the top region (313 wires) and the eqv copy that serves both
lanes of its side (129 wires), 442 vertical wires in an 11.2 or 10.4 um
channel. A copy of eqv for each lane, the lower lanes' copies on zsc_eq's
south face, would leave 313.

3.10 Port hold budget, rebuilt partitions and the top's first route (runs 29 to 31)
-------------------------------------------------------------------------------------

The input hold misses of run 27 could not be repaired inside the partition.
At load_addr_q[5] sign-off read +19 ps of setup and -14 ps of hold at SS, and
-24.7 ps of hold at FF. SDFHx1 takes 73 ps of setup at SS, and 5% OCV on
both 280 ps clock paths takes 28 ps more, so the 182 ps that the budget
leaves inside held a data delay of at most 75 ps at SS, while the hold buffer
that covered FF (51 ps there) grew to about 97 ps at SS. The partitions'
outputs now change no sooner than 36 ps after the mean arrival, and their
inputs count on that (specification section 6): every input gets -min 36 ps
and every output -min -36 ps. The hold delay then stands on the sending
side, whose path to the pin has no setup time to meet.

Both partitions were built again with that budget, the tree builder's
default leaf clusters (the 20 um limit of runs 27 and 28 had raised skew),
M5 straps every 1.8 um in the lane, and zsc_eq's per-lane eqv copies. The
ECO's detailed route stopped again with DRT-1231 on the lane, and a second
detailed route in the same session then left 2,546 violations through 64
iterations, so the ECO now removes every signal wire and routes the block
again along the guides that the routed database keeps (ECO_REROUTE = all).
The flow's figures are given in the following table (SS, TT and FF).

======================== ============================== ==============================
Stage                    zsc_lane (run 29)              zsc_eq (run 30)
======================== ============================== ==============================
placed utilization       52% (plan 51.5%)               51% (plan 49.5%)
clock tree and repair    setup -27.5 ps, hold           setup -12.5 ps, hold
                         +17.6/+4.5/-3.5 ps (3,426      +6.0/+6.7/-2.5 ps (2,465
                         hold buffers)                  hold buffers)
global route             0 overflow; setup -4.7 ps,     0 overflow; setup -20.7 ps,
                         hold +9.0/-6.4/-13.1 ps        hold +5.2/+0.2/+0.2 ps
detailed route           0 violations (38 min)          0 violations (44 min)
ECO repair (estimate)    267 cells; setup +0.4 ps,      566 cells; setup 0.0 ps,
                         hold +13.5/+5.1/-0.9 ps        hold +4.7/+3.5/+2.6 ps
ECO route, every net     0 violations (44 min)          0 violations (55 min)
final (extracted)        setup -3.4 ps, hold            setup -66.3 ps, hold
                         +14.3/+4.1/+0.4 ps             +6.0/+2.9/+1.0 ps
======================== ============================== ==============================

The whole sign-off runs of runs 29 and 30 are recorded in runs/signoff.csv.
Against runs 27 and 28 they read as follows.

================ ============================ ============================ ============================ ============================
Check            Run 27 (lane)                Run 29 (lane)                Run 28 (zsc_eq)              Run 30 (zsc_eq)
================ ============================ ============================ ============================ ============================
setup SS         -10.1 ps, 3 endpoints        -6.8 ps, 110 endpoints       -36.9 ps, 423 endpoints      -66.3 ps, 267 endpoints
hold SS/TT/FF    -14.3/-21.4/-24.7 ps         met (+19.8/+10.8/+0.8 ps)    -59.4/-59.3/-58.7 ps         inputs met; outputs -3.1 ps
                                                                                                        at FF (32 endpoints)
electrical       PASS                         PASS                         64 slew pins                 13 slew pins
clocks           PASS                         2 pins at 83.5 ps of slew    2 pins at 92.9 ps of slew    PASS
                                              at TT                        at TT
ir               0.60%                        0.24%                        0.24%                        0.28%
latency, skew    280 ps, 56.2 ps              291 ps, 75.7 ps              325 ps, 97 ps                324 ps, 47.8 ps
checks passing   22                           24                           21                           24
================ ============================ ============================ ============================ ============================

The port hold budget removed every input hold miss. The ir row of the lane
and the clocks row of zsc_eq failed only on their pending rows, which are
removed. The lane's remaining
setup misses are scan_in[2] into the first flop of its chain (-6.8 ps, the
input buffer drives 13.6 fF to a flop that the stitch put far from the pin)
and 98 eqv_data_q inputs by at most 5 ps. In zsc_eq the full route of the
ECO cost what the ECO had gained: its own estimate before that route read
0.0 ps at SS, and the extracted layout reads -66.3 ps at the bank write-data
registers' paths to wd_in, with 13 slew pins. A second ECO round on the
routed database, routing only the touched nets, is the next step there.
The project's own checks on both: utilization 53.8% and 53.1% (PASS), SLVT
15.5% and 12.0%, scan shift PASS (5,827 and 5,609 flops in 4 chains each),
four-state reset PASS.

Run 31 is the top on the final views of runs 29 and 30. Trials on scratch
copies of the partitions' placed and globally routed views came first. The
global-route adjustments were judged at placement (CUGR overflow 283 with
0.6, 0.3 and 0.1 on M2, M3 and M4 to M7, 86 with nothing above M3, 51 with
0.65 and 0.35), all at the junction of the west vertical channel with the
horizontal channel, which carries the north lane's buses to the top region,
the ``sin_`` stage's 146 wires to the core and the lower lane's eqv and
sum. The first tree's hold repair stopped with RSZ-0060 after 10,048
buffers: the tree's OCV at about 550 ps of insertion asks for some 55 ps of
hold delay on every path between branches that only the root buffer shares,
and the stream, transcript and AHB-Lite inputs count from the mean arrival.
Hold repair now may use the HB delay cells (HOLD_CELLS, the top only), which
met hold with 6,755 buffers. Freed for every step, they had become the
input buffers of port paths. tr_out_ready reaches the enables of the output
register's clock gates, which are clocked about 160 ps ahead of the mean
arrival; SLVT ICGx2 gates took that path from -110 to -70 ps.

CUGR's routes cannot be updated incrementally (detailed placement crashed in
the router's callbacks), and repair on them stopped with RSZ-0074, so with
CUGR the global-route stage repairs on placement parasitics and the route
stage makes the guides again in a session of its own. Run 31's figures are
given in the following table.

=================== ====================================================
Stage               zsc_top (run 31)
=================== ====================================================
placed              31,524 cells, 68% of the core with the partitions
clock tree, repair  branches 538 to 563 ps at SS (plan estimate); setup
                    -85.5 ps, hold +10.5/+11.4/+9.2 ps; 6,755 hold buffers
global route        CUGR 1,661 overflow after the tree (51 at placement);
                    setup -17.6 ps, hold +10.5/-14.9/-37.5 ps
route               CUGR 1,702 overflow, detailed route limited to 12
                    iterations
=================== ====================================================

The hold buffers that the tree brought took the junction from 51 to 1,661
overflow (bottleneck on M6 at x = 208 um, y = 208 um). The top's detailed
route started from that overflow, since the first full pass is to show every
class of violation, and its result is given in section 3.11.

The tr_out paths call for an RTL change. In zsc_port_tx, port_ready ran
through the room count's adder and compare (six levels to room_q) and into
the enables of the output register's clock gates. The stage now registers
port_ready on its own and keeps the pointers, the count and room in two
registers each, one for either value of the registered ready, which then
selects the current one after the flops. Two output data registers are
loaded from the queue side, and a select register flips on a transfer, so
port_ready reaches only out_valid_q and the select flop before their D pins
and no clock-gate enable. A Yosys miter of the old and new stage with
`sat -tempinduct` proved every output equal at both widths (128 and 256)
from reset, and port_valid, in_room and quiet equal with reset free; a copy
with in_room inverted failed the same proof. The proof was a one-off run and
is not kept in the repository. The stage grew from 1,756 to 2,119 cells at
128 bits. The port unit test (233,283 checks), the top's smoke test, and
sign-off's design, bench, coverage (99.87% and 98.95%) and mutants (29 of
30, the same survivor) pass on the new RTL. The interface now says that
data is defined only while valid is high, since after a reset in mid-traffic
the new stage shows its first output register while valid is low. Run 31
was built from the RTL before this change.

3.11 The top's first detailed route (run 31)
---------------------------------------------

The route stage made CUGR's guides again (1,702 overflow, bottleneck on M6
at the west junction) and the detailed route, limited to 12 iterations, ran
39 minutes and ended with 137 violations, most of them shorts on M6 (67) and
on M4 and M5 (15 each). The ECO stage passed the route on unchanged, and
the GDS was written with both partitions merged. The flow's final timing
read as follows.

====== ============ ============ =========
Corner Setup WNS    Setup TNS    Hold WNS
====== ============ ============ =========
SS     -3,348.0 ps  -515.0 ns    -364.6 ps
TT     -2,862.4 ps  -330.3 ns    -366.7 ps
FF     -2,591.5 ps  -266.4 ns    -370.6 ps
====== ============ ============ =========

Two faults of the flow stand behind these figures. The worst setup paths run
inside the ``sout_`` stage, from in_data_q to port_data, through repair
buffers that the placer left outside the stage's fence: wire14989 stands at
x = 200 um, in the channel beside u_lane2, while the stage's cells stand
within 11 um of the west edge, so the path crosses u_lane2's width twice,
where the top has only M7 in the vertical direction, and one gate read
3,306 ps. Repair buffers join no fence, and the stages' own fences have to
take them in. The hold figures come from the trunk: the clock plan named
each net after the buffer that drives it, the SPEF reader took such a net's
nodes for pins of that instance (STA-1652) and left the trunk nets without
parasitics, so u_lane0's clock pin read 97 ps instead of about 250 ps and
every path from u_lane0 to the top missed hold by up to 85 ps. The plan's
nets now carry their own names (commit after run 31). The whole sign-off run
of run 31 was started from a checkout of commit 6e75728, whose RTL is the one
that run 31 was built from.

The whole sign-off run of run 31 (figures in runs/signoff.csv) ended FAIL
with 6 checks passing (lock, size, design, bench, coverage, mutants). The
clock plan's name clash also stopped yosys on final.v, so rtl, structure,
crossings, equiv, power and ir reached no verdict and gatesim built no final
netlist, and 104 trunk nets had no parasitics. The layout checks found the
router's 137 violations, 766 M4.AUX.3 markers (M4 may not bend) near
zsc_eq's south-west corner, where the top's routes bend in the junction, and
zsc_lane and zsc_eq cells in the GDS that differ from their library views,
so LVS traced no connection. Port registers stood 125 ps from the mean
arrival (801 of 801 over 45 ps), with the trunk unannotated. Nine checks
failed only on pending rows written before the layout existed; those rows
are removed. The rest stand in signoff/pending.

Run 32 is the top built again on the same partition views with the port
stage of commit fead92d, the clock plan's own net names, and placement that
drops global placement's repair buffers when fences are set. It reached GDS
in a scratch folder (build/zsc_top32, not signed off). The flow's figures are
given in the following table.

=================== ====================================================
Stage               zsc_top (run 32)
=================== ====================================================
clock tree, repair  setup -215.6 ps at SS (top-level scan_in to
                    u_lane1, 83.5 fF on one input buffer), tr_out and
                    ``sout_`` paths -32 ps; 6,308 hold buffers
global route        setup -132.7 ps, hold +10.4/+12.1/-7.6 ps
route               CUGR 1,361 overflow; 105 violations after 12
                    iterations (65 minutes)
final (extracted)   setup -1,221.9 ps at SS, hold +8.1/-45.9/-80.7 ps
=================== ====================================================

The detour inside the ``sout_`` stage is gone. The worst paths now end at
the ``sout_data`` pins: the output buffer that buffer_ports placed drives
the pin's wire for 1,187 ps at SS, behind the new select flop (634 ps of
clock latency against a mean of 452 ps). The output buffers of the port
stages need to stand at their pins, and the margin registers' branch of the
trunk arrives late; both are open.

