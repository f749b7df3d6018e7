.. ===========================================================================
.. interface.rst : ports, partition buses and registers
.. ===========================================================================

=========================
Knot-ZSC interface
=========================

1 Top ports
===========

All core-domain ports are sampled and driven by registers on core_clk. The
``ahb_`` ports are on fabric_clk. The top's ports are listed in the following
table.

================== ===== ======= ========== ====================================================
Port               Dir   Width   Edge       Description
================== ===== ======= ========== ====================================================
core_clk           in    1       south      core clock
core_rst_n         in    1       south      core reset, asynchronous assertion
fabric_clk         in    1       north      fabric clock
fabric_rst_n       in    1       north      fabric reset, asynchronous assertion
sin_valid          in    1       west       table beat valid
sin_ready          out   1       west       table beat ready
sin_data           in    256     west       two words: [127:0] column c, [255:128] column c+1
sout_valid         out   1       west       folded beat valid
sout_ready         in    1       west       folded beat ready
sout_data          out   256     west       two words, as sin_data
tr_in_valid        in    1       east       tau or challenge valid
tr_in_ready        out   1       east       tau or challenge ready
tr_in_data         in    128     east       one QM31 word
tr_out_valid       out   1       east       coefficient or final value valid
tr_out_ready       in    1       east       coefficient or final value ready
tr_out_data        out   128     east       one QM31 word, canonical
ahb_hsel           in    1       north      AHB-Lite select
ahb_haddr          in    12      north      byte address
ahb_htrans         in    2       north      transfer type
ahb_hwrite         in    1       north      write
ahb_hsize          in    3       north      size; only 3'b010 is accepted
ahb_hwdata         in    32      north      write data
ahb_hready         in    1       north      bus ready
ahb_hrdata         out   32      north      read data
ahb_hreadyout      out   1       north      slave ready
ahb_hresp          out   1       north      0 OKAY, 1 ERROR
scan_en            in    1       south      scan enable, clock-gate test enable
test_mode          in    1       south      test mode, reset synchronizer bypass
scan_in            in    22      south      chain inputs
scan_out           out   22      south      chain outputs
================== ===== ======= ========== ====================================================

Scan chains 4l to 4l + 3 belong to u_lane<l>, 16 to 19 to u_eq, 20 to the
top's core domain and 21 to its fabric domain.

A transfer happens on a clock edge at which valid and ready are both high.
Valid never waits for ready. Data is defined only while valid is high. A
source holds valid and data until the transfer. Only a reset of the source's
side may drop them, or an ABORT for ``sin_`` and tr_in (section 3). Ports
show no transfer while the logic behind them is in reset or its clock is
stopped.

Sustained, each stream and transcript port moves at most one beat or word
every second cycle. A stage can take or send several in consecutive cycles
while it has room or holds them. An empty ``sin_`` or tr_in stage takes up to
four in a row. A ``sout_`` or tr_out stage holds up to five, which it sends in
consecutive cycles once ready returns.

``sin_`` and tr_in take each word only when the engine needs it and nothing
while idle, so a source may offer its next word at any time.

2 Stream order
==============

A table of 2^m rows with m >= 3 is sent on ``sin_`` as follows, with L = 2^(m-2)
rows per lane:

    for j in 0 .. L/2 - 1, for lane l in 0 .. 3, for row r in (2j, 2j+1),
    for c in (0, 2, 4, 6): one beat {column c+1, column c} of global row l*L + r.

A table of 2^m rows with m <= 2 is sent as rows 0 to 2^m - 1, four beats each.

On-chip tables (n <= 10) are sent once, after tau. A streamed round takes the
round's table twice: once after the challenge of the previous round (after tau
in round 1) for evaluation, and again after its own challenge for the fold.

A streamed fold with m > 11 sends its output on ``sout_`` in the order

    for j in 0 .. L/2 - 1, for lane l in 0 .. 3: four beats of row j of lane l,

which is global row l*(L/2) + j of the next round's table. The host sends that
table back in the ``sin_`` order above for the next round.

3 AHB-Lite slave
================

The slave takes single 32-bit transfers (hsize = 3'b010, htrans NONSEQ or SEQ)
and answers every other address or size with a two-cycle ERROR response. Each
access crosses to the core domain through a request/acknowledge handshake, so
hreadyout is low for several fabric cycles per access. Accesses are carried out
one at a time, in order.

The registers are listed in the following table. Offsets are byte addresses.

======== ============= ==== ========= ===========================================================
Offset   Name          Acc  Reset     Description
======== ============= ==== ========= ===========================================================
0x000    ID            RO   5A534331  identification
0x004    CTRL          WO   0         bit 0 START, bit 1 ABORT; reads give ERROR
0x008    STATUS        RO   0         bit 0 BUSY, bit 1 DONE, bit 2 TAU_ZERO, bit 3 BAD_N,
                                      bits 12:8 current round (0 from START until round 1
                                      begins, n after the last round until the next START)
0x00C    NUM_VARS      RW   0         bits 4:0, n
0x010    ENTRY_EVAL1   RW   0         bits 8:0, first instruction of the round-1 evaluation
0x014    ENTRY_EVAL    RW   0         bits 8:0, first instruction of later evaluations
0x018    ENTRY_FOLD    RW   0         bits 8:0, first instruction of the fold
0x01C    STAT_ROUND    RW   0         bits 4:0, round whose length STAT_CYCLES keeps
0x020    STAT_CYCLES   RO   0         core cycles from the first issue of round STAT_ROUND to
                                      the first issue of the next round (or the end); cleared
                                      when an instance starts, stays 0 when STAT_ROUND is 0 or
                                      above n
0x800+4k UCODE[k]      RW   kept      instruction k, k = 0 to 511
======== ============= ==== ========= ===========================================================

Unused bits read 0 and ignore writes. hrdata is 0 in the OKAY response to a
write. The following cases meet on one register
or resource, with the stated outcome.

* START while BUSY: ERROR response, no effect.
* START with NUM_VARS of 0 or above 20: STATUS.BAD_N is set, no instance starts.
* START: clears DONE, TAU_ZERO and BAD_N and sets BUSY in the same core cycle.
* CTRL with START and ABORT both set: a START.
* ABORT: the engine returns to idle after the ports drain; DONE stays 0.
  ``sout_`` and tr_out still send every beat that the core had handed to their
  port stages, at most five each. sin_ready and tr_in_ready fall two cycles
  after the abort, and beats transferred in those two cycles are dropped. The
  host withdraws the ``sin_`` and tr_in words that were not taken.
* UCODE, NUM_VARS or ENTRY_* written while BUSY: ERROR, no effect. UCODE read
  while BUSY: ERROR.
* STAT_ROUND written while BUSY: OKAY. STAT_CYCLES is undefined until the next
  START.
* A write to ID, STATUS or STAT_CYCLES: ERROR, no effect.
* A write to one UCODE word reads its store line and writes it back with the
  word changed, so writes to words of one line are independent.
* Any access while the core reset is seen in the fabric domain: ERROR, and a
  request already raised is dropped.
* A fabric reset during an access: the access gets no response. No register
  or UCODE word changes, except that a cut write may land in its own register
  or word with its own data. The bus shown while the reset is low is never
  decoded at any clock ratio that specification section 5.1 allows, by the
  edge count of section 5.2.

4 Partition buses
=================

Every bus between partitions is registered at both ends, with no logic on the
top-level wire. All of a lane's ports stand on its face toward the center
column.

4.1 zsc_lane
------------

================= ===== ===== ===========================================================
Port              Dir   Width Description
================= ===== ===== ===========================================================
core_clk          in    1     gated core clock from the top's root gate
core_rst_n        in    1     registered synchronous reset from the top
ucode_valid       in    1     issued instruction valid
ucode_instr       in    32    issued instruction (spec section 4.3.1)
eqv_valid         in    1     V value valid
eqv_data          in    128   inner eq value or challenge
load_valid        in    1     load valid
load_pbuf         in    1     1: pair buffer, 0: bank
load_col          in    3     column
load_addr         in    8     bank address; bit 0 is the row for the pair buffer
load_data         in    128   word
unload_valid      out   1     word from ST (out) or RDO
unload_data       out   128   word
sum_valid         out   1     accumulator word from SUM
sum_data          out   128   word
scan_en           in    1     scan enable
scan_in           in    4     chain inputs
scan_out          out   4     chain outputs
================= ===== ===== ===========================================================

4.2 zsc_eq
----------

================= ===== ===== ===========================================================
Port              Dir   Width Description
================= ===== ===== ===========================================================
core_clk          in    1     gated core clock
core_rst_n        in    1     registered synchronous reset
cmd_valid         in    1     command valid
cmd_op            in    3     command (spec section 4.2)
cmd_arg           in    10    argument
chal_valid        in    1     tau or challenge word valid
chal_data         in    128   word
coef_valid        out   1     coefficient valid, c0 first, five a round
coef_data         out   128   coefficient (may hold p as zero)
busy              out   1     building, binding or reducing
sum_room          out   1     room for one more set of sums
tau_zero          out   1     a zero tau coordinate was found
eqv0_valid ..     out   1     V value valid, one copy for each of u_lane0 to u_lane3
eqv3_valid
eqv0_data ..      out   128   word, four equal copies
eqv3_data
sum0_valid ..     in    1     lane sum valid
sum3_valid
sum0_data ..      in    128   lane sum word
sum3_data
scan_en           in    1     scan enable
scan_in           in    4     chain inputs
scan_out          out   4     chain outputs
================= ===== ===== ===========================================================

The top sends a chal word only when the partition expects one (after START, n
words; after EVAL_DONE, one word) and holds coef words in its tr_out buffer,
which has room for all five.
