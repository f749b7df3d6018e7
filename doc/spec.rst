.. ===========================================================================
.. spec.rst : Knot-ZSC engine specification
.. ===========================================================================

=====================================
Knot-ZSC zerocheck sumcheck engine
=====================================

1 Design
========

Knot-ZSC is the prover side of a zerocheck. For a table of 2^n rows
(n from 1 to 20) and eight columns, it runs the sumcheck protocol on
eq(tau, x) * C(x), where C is the gate held in microcode. The standard gate
is C = q_M*a*b + q_L*a + q_R*b + q_O*c + q_C, and the engine assumes that C
vanishes on every row of the table.

The engine is built as three hardened levels. Four identical lanes evaluate C
in lockstep under one microcode sequencer, each on its own quarter of the rows.
The equality partition holds the two halves of eq(tau, x), weights the lanes'
sums and forms each round polynomial. The top holds the sequencer, the stream,
transcript and AHB-Lite interfaces, the clock-domain crossing, the reset
synchronizers and the root clock gates.

The levels are listed in the following table.

========== ================ ===================================================== ============ ======================
Level      Instances        Content                                               Cells (est.) Macros
========== ================ ===================================================== ============ ======================
zsc_lane   u_lane0..u_lane3 two QM31 multiplier slices, adders, 8 x 128 registers 25,000       8 fakeram_256x128
zsc_eq     u_eq             eq tables, inverses, weighting, round polynomial      19,000       8 fakeram_256x128
zsc_top    (top)            sequencer, streams, transcript, AHB-Lite, CDC, gates  10,000 own   1 fakeram7_64x256
========== ================ ===================================================== ============ ======================

LANE_MULTS in zsc_pkg sets the number of base-field multipliers in a lane
(1 to 3). The first synthesis gave 48,163 lane cells with two multipliers,
each 4,630 cells, so LANE_MULTS = 1 brings the lane nearest its estimate and is
used. The equality partition has EQ_MULTS = 1: a set of 12 weighting products
takes 108 cycles, and the lanes send at most one set every 121 cycles.

2 Arithmetic
============

2.1 Fields
----------

The base field is M31, with p = 2^31 - 1. The extension is QM31:
CM31 = M31[i]/(i^2 + 1) and QM31 = CM31[u]/(u^2 - (2 + i)).

A 128-bit word holds (a0 + a1 i) + (b0 + b1 i) u as follows.

======= ======
Bits    Limb
======= ======
30:0    a0
62:32   a1
94:64   b0
126:96  b1
======= ======

Bits 31, 63, 95 and 127 are zero in every word that the engine produces.
They are ignored in every word that it takes in. A limb may hold p, which is a
second code for zero. Every word that leaves on ``sout_`` or ``tr_`` is canonical
(each limb from 0 to p - 1).

2.2 Adder
---------

The base-field adder is a 31-bit add whose carry out is fed back as an
increment (HiPAcc-LTE, An Integrated High Performance Accelerator for 3GPP LTE
Stream Ciphers, section "Optimizations", modulo prime adder). For inputs from 0
to p it returns a value from 1 to p. A zero sum gives p, except 0 + 0, which
gives 0. Subtraction adds the ones' complement of the subtrahend, which is its
negation modulo p.

2.3 Products
------------

A QM31 product takes nine base products.

* CM31: (a + b i)(c + d i) = (ac - bd) + ((a + b)(c + d) - ac - bd) i, three
  base products.
* QM31: (A0 + A1 u)(B0 + B1 u) = A0 B0 + (2 + i) A1 B1
  + ((A0 + A1)(B0 + B1) - A0 B0 - A1 B1) u, three CM31 products.

The base multiplier reduces a 62-bit product by adding its high and low 31-bit
halves with the end-around carry adder. Inputs may be p. It returns 0 when an
input is 0 and a value from 1 to p otherwise. Which code of zero a QM31 limb
takes is not specified.

3 Operation
===========

3.1 One instance
----------------

The host loads the microcode store and the entry registers over AHB-Lite,
writes NUM_VARS and writes CTRL.START. The engine then takes tau, the table and
the challenges as described below, and sends 5 coefficients per round and then
the 8 folded column values on tr_out. STATUS.BUSY falls and STATUS.DONE rises
four core cycles after the last final value has been taken on tr_out.

The transcript traffic of an instance is listed in the following table.

======================== ============ ==========================================
Step                     Port         Words
======================== ============ ==========================================
tau                      tr_in        n words, tau_1 first
round i, i = 1 to n      tr_out       g_i coefficients c0, c1, c2, c3, c4
round i                  tr_in        challenge r_i
end                      tr_out       8 folded values, column 0 first
======================== ============ ==========================================

3.2 Rows, lanes and pairs
-------------------------

Row index bits are x_1 (lowest, bound first) to x_n. The top two bits
(x_(n-1), x_n) select the lane, so a lane holds 2^(n-2) rows for n >= 3.
Rows 2j and 2j + 1 of a lane form pair j. The columns are numbered as follows.

====== ===== ===== ===== ===== ===== ===== ===== =====
Column 0     1     2     3     4     5     6     7
====== ===== ===== ===== ===== ===== ===== ===== =====
Name   q_L   q_R   q_O   q_M   q_C   a     b     c
====== ===== ===== ===== ===== ===== ===== ===== =====

In round i the number of free variables, pair variable included, is
m = n - i + 1, and the table has 2^m rows. The round runs in one of three
modes.

=========== ================ =========================================================
Mode        Condition        Rows
=========== ================ =========================================================
streamed    m > 10           each lane's 2^(m-2) rows arrive on ``sin_``, twice
on-chip     3 <= m <= 10     each lane holds 2^(m-2) rows in its banks
gathered    m <= 2           lane 0 holds all 2^m rows; lanes 1 to 3 are ignored
=========== ================ =========================================================

The fold of a streamed round keeps its output in the banks when m <= 11 and
sends it on ``sout_`` when m > 11. After the fold of the round with m = 3, every
lane holds one row, and the top gathers the four rows into lane 0 at
addresses 0 to 3 (row of lane l to address l). With n <= 2 the table is loaded
into lane 0 directly and every round is gathered.

3.3 Round i
-----------

Let P be the product of eq(tau_k, r_k) over the bound variables (P = 1 in round
1), and let s be the claim carried from the last round (s = 0 in round 1).
With eq(t, X) = (1 - t) + (2t - 1) X, the round polynomial is

    g_i(X) = P * eq(tau_i, X) * t_i(X),
    t_i(X) = sum over x' of eq(tau_(>i), x') * C(r_1 .. r_(i-1), X, x'),

where t_i is cubic and g_i has degree 4.

1. Evaluate. The lanes compute, for every pair, the column values at
   X = 0 (the even row f0), X = 2 (2 f1 - f0) and the leading coefficient
   (X = infinity, f1 - f0). They evaluate C at X = 0 and X = 2, and the cubic
   term dq_M * da * db at infinity. Each value is weighted by the pair's inner
   eq value and accumulated. In round 1 the point X = 0 is skipped, because
   t_1(0) = t_1(1) = 0 when C vanishes on the hypercube.
2. Weight. At the end of every inner sweep each lane returns its partial sums,
   and the equality partition multiplies them by the outer eq entry of that
   sweep and lane and adds them into the round accumulators t0, t2 and tinf.
3. Derive. t1 = (s - (1 - tau_i) t0) / tau_i (round 1: t0 = t1 = 0). With
   c0 = t0, c3 = tinf, A = t1 - t0 - tinf and B = t2 - t0 - 8 tinf, the
   remaining coefficients of t are c2 = (B - 2A) / 2 and c1 = A - c2.
4. Send. With e0 = 1 - tau_i and e1 = 2 tau_i - 1, coefficient k of g_i is
   P (e0 c_k + e1 c_(k-1)) for k = 0 to 4 (c_(-1) = c_4 = 0).
5. Bind. On the challenge r_i, s becomes t_i(r_i) (Horner), P becomes
   P (e0 + e1 r_i), one eq half is reduced (section 3.4), and r_i is broadcast
   to the lanes.
6. Fold. Every column of every pair is folded in place,
   f'(j) = f(2j) + r_i (f(2j+1) - f(2j)), into lane address j.

3.4 The split equality factor
-----------------------------

The variables summed in round 1 are x_2 to x_n. The inner half takes the lowest
h_in of them and the outer half the rest, where

    h_in = min(floor((n - 1) / 2), max(n - 3, 0)),

so that the inner half holds lane-local bits only and the lane bits stay in the
outer half. The tables are built once per instance:

* E_in[k] = product over b < h_in of (bit b of k ? tau_(b+2) : 1 - tau_(b+2)),
* E_out[k] = product over b < n - 1 - h_in of (bit b of k ? tau_(b+h_in+2) : 1 - tau_(b+h_in+2)).

In round i the inner half has b_in = max(0, h_in - (i - 1)) bits and the outer
half b_out = n - i - b_in bits. After round i, if b_in > 0 the inner table is
reduced by pair sums (E_in'[k] = E_in[2k] + E_in[2k+1]), else the outer one is.
A pair sum removes the lowest variable because (1 - t) + t = 1, so only adds
are needed.

In a distributed round the pair index j has n - i - 2 bits. Its low b_in bits
are the inner index, and its high o = n - i - 2 - b_in bits are the outer
lane-local index s. A sweep is the 2^b_in consecutive pairs that share s. The
outer index of sweep s in lane l is (l << o) | s. In a gathered round every pair
is a sweep, with outer index j, and only lane 0's sums are used.

3.5 Zero coordinates of tau
---------------------------

t1 is derived with the inverse of tau_i, which does not exist for tau_i = 0.
If any of tau_2 to tau_n is zero (every limb 0 or p), the engine sets
STATUS.TAU_ZERO, sends no coefficient, takes no table and returns to idle.
tau_1 = 0 is accepted, because round 1 needs no inverse.

4 Microarchitecture
===================

4.1 Lane
--------

A lane contains eight banks (one column each, 256 x 128, one access a cycle,
read data one cycle after the address), a pair buffer of 16 words for streamed
rounds (index {row, column}), a register file of eight 128-bit registers, the
QM31 adder and subtracter, the multiplier unit with LANE_MULTS base multipliers,
the V register (the last value received on eqv) and three accumulators acc0 to
acc2.

Instructions arrive on the ucode bus, one a cycle, in order, and execute in
the cycle after the lane's boundary register (E0). Operands are read from the
register file at E0. The lane checks no hazard: the program is scheduled
statically from the latencies below. An instruction that reads the result of
instruction I may be issued at the earliest the stated number of cycles after
I.

========= =============================================== =========================
Opcode    Action                                           Latency (cycles)
========= =============================================== =========================
0 NOP     none
1 LD      rd <- bank[col][addr], or pbuf[{addr[0], col}]   LD_LATENCY = 3
2 ST      bank[col][addr] <- ra, or unload <- ra (out)     bank read of addr 2 later
3 ADD     rd <- ra + rb                                    ALU_LATENCY = 2
4 SUB     rd <- ra - rb                                    ALU_LATENCY = 2
5 MUL     rd <- ra * rb                                    LANE_MUL_LATENCY = 12
6 MULV    rd <- ra * V                                     LANE_MUL_LATENCY = 12
7 MULVA   acc_k <- acc_k + ra * V, at completion           SUM after SUM_DRAIN = 14
8 SUM     sum <- acc_k, acc_k <- 0 (top only)              sum_valid 1 cycle after E0
9 RDO     unload <- bank[col][addr] (top only)             unload_valid 2 after E0
========= =============================================== =========================

Opcodes 10 to 15 do nothing. The latencies above are for two multipliers. The
multiplier unit accepts one MUL, MULV or MULVA every LANE_MUL_INTERVAL =
ceil(9 / LANE_MULTS) cycles (9 with one multiplier, 5 with two), and
LANE_MUL_LATENCY = LANE_MUL_INTERVAL + 7 (16 with one), with SUM_DRAIN =
LANE_MUL_LATENCY + 2. MULVA with k = 3 is discarded and SUM with k = 3 returns
zero. A SUM that meets a MULVA completion on one accumulator returns the old
total, and the product starts the new one. The register file has three
write ports (load, adder, multiplier); if two write one register in a cycle the
multiplier wins over the adder and the adder over the load. ST with out = 1
gives unload_valid one cycle after E0. V is loaded from eqv_data two cycles
after eqv_valid is seen at the lane's port (boundary register, then V). MULV
and MULVA read V at E0.

ST writes its bank in the cycle after E0. A bank load goes before an ST write,
and an ST write before an E0 read, so an LD or RDO of a column must not follow
an ST of that column in the next cycle. Bits 31, 63, 95 and 127 of eqv_data and
load_data are dropped at the boundary. The lane registers core_rst_n once more
before use.

A load on the load bus writes bank[load_col][load_addr] (load_pbuf = 0) or
pbuf[{load_addr[0], load_col}] (load_pbuf = 1) in the cycle after the boundary
register. The top never sends a bank load while a program runs.

4.2 Equality partition
----------------------

The equality partition keeps E_in in banks 0 to 3 (address k in bank k[9:8],
row k[7:0]) and E_out in banks 4 to 7 likewise, the tau words and their
inverses, P, s, the round number i and the three round accumulators. Its QM31
multiplier has EQ_MULTS base multipliers. The round accumulator's QM31 add is
a one-cycle loop.

It takes commands from the top on cmd_* and words on chal_*.

=============== ==================== =============================================================
Command         Argument             Action
=============== ==================== =============================================================
START (1)       n in arg[4:0]        take the next n chal words as tau, check for zero (3.5),
                                     compute the inverses of tau_2..tau_n, build E_in and E_out,
                                     set i = 1, P = 1, s = 0; busy until done
EQV (3)         inner index arg[9:0] eqv_valid with E_in[index] exactly EQV_LATENCY = 8 cycles later
SWEEP (4)       s or j in arg[9:0]   tag for the next set of sums
EVAL_DONE (5)   none                 finish weighting, send c0..c4 of g_i on coef, take the next
                                     chal word as r_i, update s and P, reduce a table, send r_i
                                     on eqv, then i = i + 1; busy until done
=============== ==================== =============================================================

A set of sums is one word per lane (sum0 to sum3, valid in the same cycle)
for each point in order: t2 and tinf in round 1, t0, t2 and tinf after it.
sum_room is high when the partition can take one more set. The top sends SWEEP
and then issues the set's SUM instructions only while sum_room is high.
sum_room is low by the second cycle after SWEEP is on cmd_*, so the top ignores
it for one cycle after each SWEEP. busy rises two cycles after START or
EVAL_DONE at the port. START is accepted at any time and restarts the
partition, and EVAL_DONE is ignored while busy. A challenge may arrive at any
time after EVAL_DONE and is held until it is used. In a gathered round every
lane still raises sum valid, and the words of lanes 1 to 3 are ignored. busy is
high from START or EVAL_DONE until the partition is ready for the next EQV;
tau_zero is high from the check until the next START.

The build after START does not depend on the data. Each inverse takes 1,130
cycles, most of them in 59 dependent QM31 products, and each table entry takes
33 cycles. The build takes exactly

    F = 10 + 1,130 (n - 1) + B(h_in) + B(n - 1 - h_in) cycles,
    B(0) = 2, B(h) = 33 * 2^h + 7h - 30 for h >= 1.

The first table beat can be taken F + 13 to F + 16 cycles after the last tau
word, or F + 15 to F + 18 cycles when round 1 is streamed. The spread comes
from the words that wait in the tr_in stage. For n = 20 the formula gives
F = 72,241 cycles, so the first table beat can be taken 72,256 to 72,259 cycles
after the last tau word.

4.3 Top
-------

4.3.1 Sequencer

The microcode store holds 64 lines of eight 32-bit instructions. A program
starts at an entry index (ENTRY_EVAL1, ENTRY_EVAL or ENTRY_FOLD) and runs to
the instruction with last = 1. The stored format is given in the following
table.

===== ====== ==========================================================
Bits  Field  Meaning
===== ====== ==========================================================
31:28 op     opcode
27:25 rd     destination register
24:22 ra     first source register
21:19 rb     second source register
18:16 col    bank or column
15:14 k      accumulator
13    sel    row of the pair for LD (0: row 2j, 1: row 2j+1)
12    last   last instruction of the program
11:8  wait   idle issue cycles after this instruction
7:0   zero   reserved, written 0
===== ====== ==========================================================

The sequencer issues one instruction a cycle. An instruction with wait W is
followed by W cycles with no issue. The issued format keeps bits 31:14 and
replaces the rest with pbuf (bit 13), out (bit 12) and addr (bits 7:0). For LD,
addr is 2j + sel on-chip and gathered, and {7'b0, sel} with pbuf = 1 when
streamed. For ST, addr is j, and out = 1 when a streamed fold sends its rows on
``sout_``. Microcode read to lane execute is four cycles: store read, top issue
register, lane boundary register, execute.

Every program keeps the following rules, which model/ucode.py checks on a
cycle-level lane model with two back-to-back copies of each program: every
register value is written and last read inside its own program, the multiplier
interval holds across the boundary, every MULV and MULVA of an evaluation is at
offset 10 or later, only column 7 is stored in a program's last cycle, and no
program begins with a load of column 7. An evaluation is never followed
directly by a fold, because the round's sums come between them.

The sequencer runs the programs pair by pair and sweep by sweep. A program may
start in the cycle after the last instruction of the previous one and its wait;
the programs are scheduled so that this is safe. At the start of each pair of
an evaluation it sends EQV with the pair's inner index. After the last pair of a
sweep it waits SUM_DRAIN cycles, waits for sum_room, sends SWEEP and issues one
SUM per point. Accumulators acc0, acc1 and acc2 hold the points X = 0, X = 2
and infinity. In round 1 no SUM reads acc0, so a round-1 program must not
accumulate into it. After the last sweep it sends EVAL_DONE, passes the five
coefficients to tr_out and the challenge from tr_in to the equality partition,
waits until busy falls, and runs the fold.

In a streamed round the top fills every lane's pair buffer from ``sin_`` before
each pair's program, and starts the next fill once that program has issued. A
streamed fold that sends its rows on ``sout_`` starts a pair only when the ``sout_``
buffer (32 words) is empty.

4.3.2 Port stages

Each stream and transcript port has a stage of its own, which the floorplan
places in the margin beside its pins, up to 300 um from the core. Every
signal between a stage and the core is registered at both ends, and no pin
reaches logic outside its stage.

============ ============= ================================================================
Stage        Instance      Behaviour
============ ============= ================================================================
``sin_``     u_sin/u_port  Pins captured every cycle; ready from the stage's own count; two
                           entries; the core sees a registered 128-bit word with a one-cycle
                           valid (column c) and the beat's high half (column c+1) in the
                           next cycle without valid, at most one beat every second cycle
tr_in        u_tr/u_in     As ``sin_``, 128-bit words passed to the core as 64-bit halves, two
                           entries, at most one word every second cycle
``sout_``    u_sout/u_port Core pushes the low half with valid and the high half in the next
                           cycle without valid, never in two cycles running, against a
                           registered room; the stage assembles the beat into a five-deep
                           queue; ready reaches only the output register, the read pointer
                           and the counts
tr_out       u_tr/u_out    As ``sout_``, with 64-bit halves of 128-bit words
============ ============= ================================================================

Only 128 data wires cross between the ``sin_`` or ``sout_`` stage and the core,
and 64 between a transcript stage and the core, so the horizontal channel
and the south margin carry half of a beat's or a word's width (section 7.2). A push follows the room signal by two cycles, so
the room count covers the stage's contents, the beat that is being assembled
and the last three grants. The stages add three cycles from the core to
``sout_`` and tr_out and none from ``sin_`` and tr_in to the core, where the high
half of a word follows one cycle after the low half. Sustained, each stream
and transcript port moves at most one beat or word every second cycle. A stage
can take or send several in consecutive cycles while it has room or holds them
(Knot-ZSC interface, section 1).

4.3.3 Clock gating

There are six root clock gates in the top region: one for each lane, one for
the equality partition and one for the top's gated logic (sequencer, stream and
transcript ports, partition buses). The control and status registers, the core
half of the CDC, the reset distribution and the gate enables stay on the
ungated root, so that an AHB-Lite access can always reach the engine. The gates
are enabled from CTRL.START until the instance ends and the ports have drained.
Before they close, sin_ready and tr_in_ready are registered low and the
``sout_`` and tr_out buffers are empty, so every port shows no transfer while the
clocks are stopped. Every gate is forced on while the core reset is asserted
and for 16 cycles after, so that the partitions' registered resets are applied.
The test enable of every gate is scan_en.

5 Clocks, modes and resets
==========================

5.1 Clocks and modes
--------------------

=========== =========== ============ ===========================================
Clock       Period      Domain       Notes
=========== =========== ============ ===========================================
core_clk    0.909 ns    core         all partitions, top datapath
fabric_clk  2.0 ns      fabric       AHB-Lite slave and its half of the CDC
both        10 ns       shift mode   scan shift
=========== =========== ============ ===========================================

core_clk and fabric_clk are asynchronous, and the core_clk period must be
shorter than the fabric_clk period. The modes are func (test_mode = 0,
scan_en = 0) and shift (test_mode = 1, scan_en = 1).

5.2 Resets
----------

core_rst_n and fabric_rst_n are asserted asynchronously and released through
zsc_sync in their own domain. Each synchronizer output passes two more flops
before any logic or clock-gate enable uses it, so that every synchronous-reset
flop sees the assertion at one edge. The one exception is the AHB-Lite slave's
request flop, which the fabric synchronizer's output clears asynchronously.
Every other flop has a synchronous reset or none. Each partition takes a
registered reset (core_rst_n port) from the top.

Each reset is also synchronized into the other domain, and either reset clears
both halves of the request/acknowledge handshake. Address, write data and read
data that the handshake holds are not reset, and stay stable while the other
side can sample them.

============== ======================================================================
Reset          Effect
============== ======================================================================
core_rst_n     engine to idle, instance state lost, microcode store contents kept,
               registers to reset values; AHB-Lite accesses get ERROR while it is
               seen in the fabric domain; from the fourth core_clk edge after
               assertion, sin_ready, tr_in_ready, sout_valid and tr_out_valid low
fabric_rst_n   AHB-Lite slave to idle, pending request dropped; the core half of the
               handshake is cleared; the engine keeps running. The pin itself holds
               hreadyout high and hresp low while it is low, as AHB-Lite requires, so
               the slave stands beside the north-edge pins to keep that path short.
               The request drops as the pin falls and none is raised until the
               synchronizer releases. The address fields load only in the slave's
               ready states or, from the second edge after the synchronized reset
               falls, under that reset, which loads the idle bus. The write data
               holds while the synchronized reset is low. The core half copies the
               address, write flag and write data as it accepts a request. A
               register access is decoded at that edge, and a microcode access
               completes from the copy, so a cut transfer acts only on its own
               word or register and the idle bus is never decoded
============== ======================================================================

The fields reload on the fifth or sixth fabric_clk edge after the pin falls,
more than four fabric_clk periods after the request dropped. A request that
the core half sees has reached its synchronizer no later than the crossing's
909 ps maximum delay after the pin fell, and the copy is taken two core_clk
edges after the synchronizer samples it. With a core_clk period from the rated
0.909 ns up to the fabric_clk period, 909 ps plus three core_clk periods is
shorter than four fabric_clk periods, so the copy always comes from held
fields.

Each reset must be held low for at least 32 core_clk cycles and 32 fabric_clk
cycles. This covers the synchronizer and its two extra flops in both domains,
the slave's reload of its address fields, the partitions' registered reset,
the forced-on clock gates, and a handshake in flight.

6 Budgets
=========

Timing budgets hold at SS (0.63 V, 100 C) with 5% OCV, 27 ps setup and 8 ps
hold uncertainty.

====================================== ============================================
Item                                   Budget
====================================== ============================================
path between partitions                20% of the period in each partition (182 ps),
                                       40% for the top-level wire (364 ps), 20% for
                                       uncertainty, OCV and skew between levels
hold at a partition port               an output changes no sooner than 36 ps after
                                       the partition's mean clock arrival, and an
                                       input counts on that
top-level path between partitions      register to register, no logic
``sin_``, ``sout_``                       410 ps outside, about 470 ps inside
``tr_`` ports                           500 ps outside
``ahb_`` ports                          800 ps outside (fabric_clk)
core clock insertion                   250 ps to a partition pin, 300 ps inside
core clock skew                        40 ps in a partition, 60 ps between levels
SLVT                                   at most 25% of cells at every level
idle standard-cell power               at most 15% of workload standard-cell power
static IR drop                         0.5% in each partition, 1.5% in the top
====================================== ============================================

The port hold budget places the delay that a path between partitions needs
for hold on the sending side, whose path to the pin has no setup time to
meet. With a minimum input delay of 0, the receiving register's setup time
(73 ps for SDFHx1 at SS), both uncertainties and OCV on the clock left no
room for a hold buffer that covered FF (runs 27 and 28).

7 Floorplan
===========

7.1 Outlines
------------

The partitions are square and route to M6 with their supply pins on M6. The
top is a 1.5:1 rectangle routing to M7, with M8 and M9 for power. Both
outlines were derived together from the partitions of runs 27 and 28 and are
derived again at RTL freeze if a partition changes size. Each partition's core is sized
from its scan netlist's area at a planned utilization that leaves room for
what taps, repair, the clock tree and hold buffers add (2.8 and 2.9 points
in runs 18 and 19), so that the routed utilization meets the target.
Partitions stand on a 1.728 um grid in x and y, the common multiple of the
0.054 um site and the M3, M5 and M7 pitches, so a partition that moves keeps
its pins on the top's tracks. The die height is a multiple of the 0.27 um
row and the width is 1.5 times the height.

The sizes of both revisions are given in the following table.

========================== ===================== ===================== ====================================
Item                       Base                  Revision B            Derivation
========================== ===================== ===================== ====================================
zsc_lane                   185.76 um square      unchanged             core 181.44 um, planned at 51.5%
zsc_eq                     190.08 um square      unchanged             core 185.76 um, planned at 49.5%
partition ring             2.16 um each side     unchanged             M5 and M6 rings around the core
west channel               11.232 um             9.504 um              at most 12 um, at least 8 um in B
east channel               10.368 um             8.640 um              as the west channel
horizontal channel         11.232 um             11.232 um             rows unchanged
margins (W, S, N, E)       24.2, 17.3, 27.9,     24.2, 17.3, 27.9,     east margin takes the rest
                           41.0 um               5.6 um
strip                      none                  38.934 um             0.06 x 648.432 um, up to 721 sites
die                        648.432 x 432.270 um  609.498 x 432.270 um  base 1.5:1 from the east margin
die area                   0.2803 mm2            0.2635 mm2
========================== ===================== ===================== ====================================

The partitions' lower-left corners are given in the following table, in um
and in steps of the 1.728 um grid.

========== ============ ============================ ============================
Instance   Orientation  Base x, y                    Revision B x, y
========== ============ ============================ ============================
u_lane0    R0           24.192 (14), 214.272 (124)   24.192 (14), 214.272
u_eq       R0           221.184 (128), 214.272       219.456 (127), 214.272
u_lane1    MY           421.632 (244), 214.272       418.176 (242), 214.272
u_lane2    R0           24.192 (14), 17.280 (10)     24.192 (14), 17.280
u_lane3    MY           421.632 (244), 17.280        418.176 (242), 17.280
========== ============ ============================ ============================

The base east margin is set so that Revision B keeps 5.6 um east of u_lane1
and u_lane3 with channels of at least 8 um. The west margin is 24.2 um
because the ``sout_`` stage (about 945 um2 of cells) filled the first
12.1 um margin beside u_lane2, whose obstruction leaves no way into the
margin from the east below M7, and its input wires detoured by up to 500 um
(runs/runs.rst, section 3.14). With the 32 um of the first
floorplans the strip would have left nothing. In Revision B the ``tr_`` stages
no longer fit in the east margin, so they are placed again in the east end
of the horizontal channel and the east vertical channel, within the 500 ps
pin budget. West, north and south pins keep their positions. The south pins
stand in the west 94% of the base width and the north pins above u_eq, so
all of them lie west of the strip.

The partitions stand in a 3 x 2 grid: u_lane0, u_eq and u_lane1 (mirrored
MY) in the north row, u_lane2, the top region and u_lane3 (mirrored MY) in
the south row. Every lane's ports stand on its face toward the center column.
In each lane the eight banks stand in four columns of two along the outer
edge, with their pins toward the datapath, which stands next to the port face
(the row arrangement was also placed; runs/runs.rst, section 2.2). A single
row of eight banks does not fit along one 178 um edge (8 x 84 um), so the row
trial stood along the north edge. The lane's clock pin is at the middle of its
east face, because one layout serves both rows. zsc_eq drives eqv from four
equal registers, one for each lane. The copy and the sum of u_lane0 stand on
its west face and those of u_lane1 on its east face. Those of u_lane2 and
u_lane3 stand at the west and east ends of its south face, and every other
port lies between them.

7.2 Track budget
----------------

Above a partition the top has only M7, which is vertical, so every horizontal
top-level wire runs in a channel or a margin. The usable tracks of an 11.0 um
channel are M3 306, M5 229 and M7 172 vertically, and M4 229 and M6 172
horizontally (M2 carries the rails). With Revision B's 8 um channels they fall
to M3 222, M5 166 and M7 125. The demand of each region is given in the
following table.

============================= ============================================ ======== ===============
Region                        Wires                                        Count    Tracks (layers)
============================= ============================================ ======== ===============
vertical channel, north half  u_lane0 (u_lane1) diagonal buses: ucode,     313      707 (M3, M5, M7)
                              load, unload, clock, reset, scan
vertical channel, north half  crossings u_lane0 to u_eq: eqv, sum          258      401 (M4, M6)
horizontal channel, ends      u_lane2 (u_lane3) eqv, sum at zsc_eq's south 258      1,400 (M3, M5, M7)
vertical channel, south half  crossings u_lane2 to top region: ucode,      303      401 (M4, M6)
                              load, unload
horizontal channel, west      ``sin_`` from the west margin                146      401 (M4, M6)
horizontal channel, east      ``tr_`` from the east margin                 140      401 (M4, M6)
south margin                  ``sout_`` to the west margin                 132      630 (M4, M6)
north margin                  ``ahb_``, fabric_clk, fabric_rst_n           84       594 (M4, M6)
============================= ============================================ ======== ===============

A lane's buses to the top region stand at the south end of its port face and
those to zsc_eq at the north end, so u_lane0's diagonal buses climb only from
the horizontal channel to the lower part of its face, through the junction
of the vertical and the horizontal channel. With u_lane2's eqv and sum on
zsc_eq's west face the junction carried 571 vertical wires, and global
routing overflowed there, because the flow keeps half of M3 and a tenth of M5
and M7 for pin access and detailed routing, which leaves about 514 tracks
(runs/runs.rst, section 3.8). With the sums alone moved, 442 wires still left
461 overflow (runs/runs.rst, section 3.9). The eqv copies and sums of u_lane2 and u_lane3
therefore meet zsc_eq at the west and east ends of its south face, east of
the junctions, which leaves the upper lane's 313 wires in each junction,
about 61% of the usable tracks.

The port stages (section 4.3.2) stand in the margins beside their pins. On
the west edge ``sout_`` keeps to the lower 30% and ``sin_`` to the upper 38%,
and on the east edge tr_in keeps to the lower 30% and tr_out to the upper
38%. Each data bus is pinned with its halves interleaved (bit 0, bit N/2,
bit 1, bit N/2 + 1 and so on), because a stage moves a beat as two half
words and so joins bit k with bit k + N/2. In bit order the two bits stood
61 um apart, and the 128 wires between them ran along the 12 um west margin
(run 37). The ``sout_`` row buffer and the transcript logic are placed next to the
horizontal channel, so their stages' wires still take the channel rather
than the south margin. Global routing above the partitions
needs a router that assigns layers in three dimensions: FastRoute put long
vertical runs over the partitions on M3, where they have no capacity, and
left M7 unused (runs/runs.rst, section 3.2).

8 Power grid
============

The partitions have M1 and M2 followpins and M5 and M6 straps, with their
supply pins on M6. The top has M7 straps that reach the partitions' M6 pins
and an M8 and M9 mesh. The top's own rows reach M7 by via stacks, because M5
and M6 straps at the top would run into the partitions' obstructions. The
microcode store has its own M5 and M6 straps joined to M7. The rows within
its grid's halo get no via stacks, so the halo is 0.5 um (with 2 um, run 37
dropped 17.9 mV on VSS at clock taps and registers in those rows above the
store). Static IR drop is
shared as 0.5% in each partition and 1.5% in the top, at 4 mW per SRAM, with
the top fed at bump sites, each rail on a 50 um grid with 16 um pads.
