.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

==========================
Knot-ZSC design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work, and again
later from the plan and the requirements alone. Each finding below gives the
failing case, its severity, the fix (or the reason for none) and the test or
run that covers it. Status refers to the design as built at the commit named in
the README.

1.1 First review
----------------

The first review's findings are listed in the following table.

==== ======== ===================================================== ====================================================== =============================================
ID   Severity Failing case                                          Fix                                                    Covered by
==== ======== ===================================================== ====================================================== =============================================
R1   high     Round 2 of n = 11: lanes computed t at 0, 2, 3 and     Lanes evaluate t at 0, 2 and infinity (round 1: 2      Model test of every round against brute force
              infinity, so the claim saved nothing; 29 products a    and infinity); t(1) is derived from the claim and the  (model/test_model.py); bench workload's
              pair and 16,704 cycles a round before overhead.        inverse of tau_i (specification section 3.3).          round_cycles against the goal.
R2   high     n = 10, round 1: one outer weight per lane gave a      A lane returns partial sums after every inner sweep;   Model against brute force for n = 1 to 12;
              wrong sum (1 expected, -4 computed with tau_10 = 3);   each is weighted by its own outer entry; the inner     bench runs n10, small (n = 1 to 3) and
              with n = 3 the inner half held a lane bit.             half holds lane-local bits only (section 3.4).         workload checking every coefficient.
R3   high     The sequencer closed the gate that clocked the CDC's   Enables, reset distribution, CDC core half and         Bench run idle (all gates closed, then load
              core half; the first AHB-Lite write never completed.   registers on the ungated root; gates forced on         and start; reset while idle); gate-level
                                                                     during reset (section 4.3.3).                          simulation from random starts.
R4   high     Core reset during a four-phase write to START cleared  Core reset synchronized into the fabric domain;       Bench runs core_reset, fabric_reset and
              the acknowledge; START was performed twice.            accesses get ERROR while it is seen; either reset      resets (core reset at every fabric cycle of a
                                                                     clears both handshake halves (section 5.2).            write to START).
R5   medium   LANE_MULTS = 1 would miss a goal locked for two        Goal bench_round_cycles <= 16,000 * 2 / LANE_MULTS,    signoff goals check on the workload run.
              multipliers.                                           locked again if LANE_MULTS changes.
R6   medium   The size ceiling is twice each estimate, so a lane of  No change: the ceiling bounds the size check only;     Cell counts of each synthesis in runs/.
              50,000 cells would pass.                               LANE_MULTS is chosen against 25,000, and the README
                                                                     reports each count against its estimate.
R7   medium   Revision B removed 34.00 um of a 567 um die, 20 nm    Both outlines derived together at RTL freeze; strip    Outlines of both revisions in specification
              short of 6%; moved partitions left the top's tracks.  rounded up to the site; partitions on a 1.728 um x     section 7.1, derived together from the
                                                                    grid.                                                  resized partitions (runs 27 and 28); the
                                                                                                                           Revision B pin comparison and the CI
                                                                                                                           floorplan check.
R8   medium   25% + 50% + 25% of the period left nothing for         20% in each partition, 40% for the top wire, 20%       Partition SDC budgets; flat timing across the
              uncertainty, OCV and skew; a path missed by 74 ps.     held back (section 6). Outputs change no sooner than   levels at SS and FF (make own-flat), not yet
                                                                     36 ps after the mean arrival and inputs count on it,   run on routed views: the top is not routed.
                                                                     since with a minimum input delay of 0 a hold buffer    Sign-off of runs 29 and 30: every input hold
                                                                     that covered FF broke setup at SS (run 27).            check met.
R9   medium   Lane buses on two faces put 512 wires through a        Every lane port on its center-column face; diagonal    Top global route overflow per channel; CI
              crossing with about 560 tracks.                        buses over the partner; per-layer track budget.        floorplan check of pin sides.
==== ======== ===================================================== ====================================================== =============================================

1.2 Second review
-----------------

The second review's cases are listed in the following table.

==== ======== ===================================================== ====================================================== =============================================
ID   Severity Failing case                                          Fix                                                    Covered by
==== ======== ===================================================== ====================================================== =============================================
S1   high     Diagonal buses between the top region and u_lane0     The lane buses are narrow (ucode 33, load 141, unload  Top global route overflow per channel segment
              cannot leave M7 over zsc_eq sideways, so they run up  129 wires). eqv comes from two registers of zsc_eq,    and the congestion map (runs/runs.rst,
              the vertical channel; Revision B leaves 8 um.         on the faces toward the lanes that it serves. Global   section 3.8): with the 128-bit stage
                                                                    routing uses CUGR, which keeps the runs above the      crossings and M4 to M7 at nine tenths, 2,549
                                                                    partitions on M7 (specification section 7.2).          overflow (CUGR), at the junctions of the
                                                                                                                           vertical and horizontal channels. With one
                                                                                                                           eqv copy for each lane and the lower lanes'
                                                                                                                           copies and sums on zsc_eq's south face,
                                                                                                                           51 at placement and 1,702 after the tree's
                                                                                                                           hold buffers, at the west junction (run 31,
                                                                                                                           section 3.10). The lane-to-zsc_eq nets of the
                                                                                                                           west channel, 40 to 138 um apart in y,
                                                                                                                           shorted into zsc_eq's edge from M7 after the
                                                                                                                           ECO rounds; M7 strips inside the edges and a
                                                                                                                           0.6 um keep-out of M3, M5 and M7 beside
                                                                                                                           zsc_eq's west edge left the router with no
                                                                                                                           violation and LVS clean at the full channel
                                                                                                                           width (runs 57 to 60, section 3.17).
                                                                                                                           Revision B's 8 um not built. Open.
S2   high     Closing the root gates froze sin_ready at 1 and       Ready outputs are registered low, ``sout_`` and tr_out Bench run idle: no port shows a transfer
              tr_out_valid at 1, so beats were lost or repeated.    drain before the gates close; ready rises only after   while idle.
                                                                    the clocks run (section 4.3.3).
S3   high     Fabric reset alone cleared held address and data      Only request and acknowledge state is reset; held      Bench runs fabric_reset, fabric_reset_cut (a
              while the core was sampling them.                     address, write data and read data are not. The fabric  fabric reset at sixteen phase steps in each
                                                                    synchronizer's output clears the request as the pin    cycle of a read's and a write's data phase,
                                                                    falls. The fields reload under the synchronized reset  and in UCODE, CTRL, ENTRY_*, ERROR and burst
                                                                    only from its second edge, and the write data holds    accesses, with another address, HWRITE 1 and
                                                                    under it. The core half copies the address, write flag other data on the idle bus; UCODE reads and
                                                                    and write data as it accepts the request and completes writes, a STATUS read and a NUM_VARS write
                                                                    a microcode access from the copy, so the idle bus that cut again at core_clk 1.312 ns and 1.900 ns,
                                                                    a master in reset shows is not decoded at any clock    the whole store checked) and resets; the top
                                                                    ratio that section 5.1 allows (section 5.2).           unit tests' run fabric_reset_path (909 ps on
                                                                                                                           the request's path; 4,552 register and UCODE
                                                                                                                           cuts at core_clk 1.00 to 1.99 ns, idle and
                                                                                                                           while an instance runs); signoff crossings
                                                                                                                           check.
S4   medium   n = 20, late rounds: 12 weighting products a pair      With one lane multiplier a set arrives at most every   Equality partition unit test, case late:
              outran zsc_eq and no stall was defined.                121 cycles and zsc_eq's one multiplier weights it in   n = 20, round 11, 128 sets back to back,
                                                                     108; a one-set buffer, and the top issues SUM only on  sum_room held back 127 of 127 SWEEPs, no
                                                                     sum_room.                                              sum lost.
S5   medium   An asynchronously asserted reset reached synchronous-  Each synchronizer output passes two more flops before  signoff crossings check of the reset scheme.
              reset flops at an arbitrary phase, so tr_valid and     any use, except as the AHB-Lite slave's asynchronous
                                                                     request clear (section 5.2).
              tr_data could disagree for a cycle.
==== ======== ===================================================== ====================================================== =============================================
