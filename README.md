# Knot-ZSC zerocheck sumcheck engine

Knot-ZSC is the prover side of a zerocheck for a zero-knowledge proof
accelerator. For a table of 2^n rows (n up to 20) and eight columns it runs
the sumcheck protocol on eq(tau, x) * C(x) over the degree-4 extension of the
Mersenne prime field 2^31 - 1, with the gate C held in microcode. It is
implemented in ASAP7 for a 1.1 GHz core clock as three hardened levels: the
lane (placed four times), the equality partition and the top, with 41 SRAMs.

<img src="runs/pictures/zsc_lane_routed.png" width="320" alt="zsc_lane routed">
<img src="runs/pictures/zsc_eq_routed.png" width="320" alt="zsc_eq routed">
<img src="runs/pictures/zsc_top_routed.png" width="320" alt="zsc_top routed">

The pictures are the routed lane (run 35 in runs/runs.rst: the eight banks in
four columns of two along the west edge, the datapath beside the east port
face), the routed equality partition (run 47: the banks in one row along
the north edge) and the routed top (run 54: four lanes and zsc_eq as hard
blocks, the top region between the lower lanes, port stages in the
margins, the west margin 24 um wide).

## Status

The design is **not signed off** as a whole. Both partitions are signed
off: zsc_lane's run 35 and zsc_eq's run 47 each passed a whole
`signoff run` (SIGNOFF PASS, 27 checks each, figures in runs/signoff.csv).
zsc_lane's run 35 does not rebuild exactly with the committed flow (its
first ECO round predates the rule that moves a slow register clock pin to
a leaf net); the rebuilt lane (run 51) also passes a whole run, with its
output hold at FF 0.015 ps above the limit. Every stage after synthesis,
at every level, is now redone by `make`, since the shared stage script
load.tcl changed (and the ECO scripts with it); whether zsc_eq's rounds
still give run 47's database byte for byte, as they did before (run 50),
has not been run again.

The top is not signed off. Its latest layout, run 54 (run 49's routed
database with three more ECO rounds), had a whole sign-off run that ended
**SIGNOFF FAIL** with 22 checks passed: LVS found one short, eqv_data0[75]
to the inside of u_eq, where the router ran the net up inside u_eq's west
edge, and the routing check finds 12 such shorts; slack, clocks,
electrical, IR and the round-cycle goal are open (signoff/pending). Run
49, the layout before those rounds, passes LVS and routing (SIGNOFF OPEN,
24 checks passed) but misses setup by 488.9 ps. An eighth round (run 55,
judged with `--only`, not recorded) meets hold at every corner and brings
the port skew to 53.9 ps, but its obstructions over u_eq did not move the
shorted nets, and LVS still finds the short.

What changed with runs 52 to 56 (runs/runs.rst, section 3.16):

- Repeater chains (flow/scripts/eco_chains.tcl, chain_plan.py): each long
  connection on a slow or failing net gets a repeater every 60 um along a
  path that keeps to the standard-cell rows, around the partitions. The
  AHB-Lite paths into the microcode store, which ran out to a repeater on
  u_eq's edge and back (-229 ps), now meet, and so does shift mode.
- Bypass chains (eco_bypass.tcl): a run of buffers on a failing path whose
  driver lies over 150 um from its end is passed by a chain of its own; the
  worst paths (u_sin's load data to u_lane3, -312 ps after the chains)
  went through up to 24 buffers grown by earlier repairs. Setup at SS is
  now -77.1 ps on 4 endpoints (run 49: -488.9 ps on 465); slew pins fell
  from 135 to 13, capacitance pins from 18 to none, and the clock slew miss
  is gone.
- Clock cells on the routed trunk (eco_clock.tcl): delay cells ahead of the
  partitions' last trunk buffers bring the levels' mean arrivals within
  37 ps of each other (run 49: 93 ps), and clock repeaters serve registers
  far from their leaf buffers. One delay cell ahead of fifteen registers'
  clock added twice the delay planned, and the port skew reads 64.1 ps.
- A hold round at FF alone with its setup guard from a session at SS
  (setup_table.tcl). The flow's sessions still read port paths up to 30 ps
  apart from sign-off, and the AHB-Lite inputs' hold miss at FF (-19.8 ps)
  does not show in them.
- An eighth round (run 55) places delay buffers at the hold misses that
  sign-off lists and the flow's sessions do not show (the AHB-Lite inputs),
  and resizes the delay cells ahead of u_sin's capture registers: hold is
  met at every corner and the port skew reads 53.9 ps (`--only`). Its
  obstructions on u_eq's cut layers did not move the shorted nets, nor did
  renewing their global-route guides (run 56, not kept).
- An ECO round's script was edited while the round ran (run 53), and
  OpenROAD, which reads its script as it goes, stopped at its end; the
  database it had written was kept and checked (no open), but its stage has
  no record.

RTL freeze is **declared at commit fead92d**. Runs 39 to 55 were built on
that RTL, and none of their failures calls for an RTL change; coverage is
99.87% of lines and 98.95% of branches with no exclusion. A later RTL change
needs a reason from a report, a review or a failing test. The top's outline
changed with its west margin (specification section 7.1, both revisions).

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 35: routed, two ECO rounds, trim, GDS | whole: **PASS**, 27 checks | none; setup +5.1 ps at SS and hold +0.8 ps at FF are thin |
| zsc_eq | run 47: routed, four ECO rounds, two trims, GDS | whole: **PASS**, 27 checks | none; setup +3.7 ps at SS and output hold +1.4 ps at FF are thin |
| zsc_top | run 54: run 49 with ECO rounds five to seven, GDS | whole: **FAIL**, 22 pass | LVS: 1 short into u_eq (12 routing shorts); setup -77.1 ps at SS (4 endpoints); hold -19.8 ps at FF on AHB-Lite inputs; 13 slew pins; port skew 64.1 ps; IR 5.01% by sign-off (tool: lumped partition currents) and 2.30% by the own solve |

The targets of the hand-off sheet are listed below against what has been
measured. Sign-off figures come from runs 35, 47 and 54 (whole runs); the
others are the flow's own or the project's own checks, as marked.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane +5.1 ps (run 35), zsc_eq +3.7 ps (run 47), top -77.1 ps (run 54) | met at both partitions |
| Hold at SS, TT, FF | no negative slack | lane met (+0.8 ps at FF); zsc_eq met (+1.4 ps at FF); top -19.8 ps at FF and -8.7 ps at TT on the AHB-Lite inputs (run 54; run 49 met) | met at both partitions |
| Testbench | 11 runs pass | 11 of 11 on the current RTL | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.95% branches, no exclusion (commit fead92d) | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20; both partitions pass | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 16,000 locked; 32,000 for LANE_MULTS = 1 by the specification's rule | 27,359 | open against the locked bound |
| Core skew, insertion | 100 and 595 ps flat | flat on runs 35, 47 and 54 (own check): 320.5 ps and 645.5 ps at SS; the levels' means within 37 ps; the partitions' trees 49.4 to 77.9 ps inside | open |
| IR drop | 0.5% per partition, 1.5% top | lane 0.24%, zsc_eq 0.27%; top 5.01% (VSS) and 3.63% (VDD) by sign-off with bump sites (run 54), at the partitions' single centre nodes; 2.30% and 2.12% by the own solve with the partitions' currents on their vias | met at the partitions |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on runs 35, 47 and 54 | met |
| DRC, LVS | clean | 0 markers and LVS pass at both partitions; top run 54: DRC pass on 572 of 2,860 windows, LVS 1 short (run 49: LVS pass) | met at the partitions |
| Utilization | lane 54%, zsc_eq 52% | 53.9% and 53.2% after routing (runs 35, 47) | met |
| SLVT share | at most 25% | lane 16.6%, zsc_eq 14.3% (run 47), top 8.0% (run 54, own layout check) | met |
| Channels | at most 12 um | 11.232 and 10.368 um vertical, 11.232 um horizontal (specification 7.1) | met |
| Top global route | no overflow | CUGR 84 after the tree (runs 45 and 48; 1,236 in run 39) | open |
| Idle power | at most 15% of workload | 3.6% (own check, placed databases, no clock tree) | met before the tree |
| Revision B and pin comparison | both revisions signed off | outline derived (specification 7.1); not built | open |

Run 47 was built with the flow of commit 6cc2415, run 49 with the ECO
stage of commit c454030 on run 48 (run 45's route), and runs 52 to 54 with
the rounds of commits e08e84e and fd44481 on run 49's database; run 53's
round ran with its script edited under it (above). The rounds' delay cells
of runs 53 and 54 carry the fifth round's name prefix (eco5_clkpad), which
the committed script now sets from the round. CI (`.ci/run` from a clean
clone with an empty HOME) passed on commit ec48d5d, which holds the ECO
rounds' scripts, in 10 minutes. Of the commits after it, 2af88ad merges
the ECO scripts' duplicated helpers (the rounds' edits on runs 49, 52 and
54 were rerun and came out the same, and `make test` passes); CI has not
run on it. The others change records and documents only.

`make handoff`'s assembly was last run on the builds of runs 35, 47 and 49
(30 files in build/handoff), not on run 54; neither it nor `make signoff`
has been run end to end from a clean checkout.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | Specification: arithmetic, rounds, microarchitecture, microcode, clocks, resets, budgets |
| doc/interface.rst | Ports, stream order, register map, partition buses |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| runs/runs.rst | Table of implementation runs and the records of runs that decided something |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; macros, clock gates and synchronizers behind wrappers |
| sim/ | Simulation models of the two SRAM macros and the clock-gate cell |
| tb/ | Top-level testbench and its vectors (generated by model/gen_vectors.py) |
| model/ | Python reference model, microcode scheduler and vector generator |
| tests/unit/ | Unit tests of the arithmetic units and of each level |
| tests/cases/ | Bad inputs on which the project's own checks are seen to fail |
| constraints/ | SDC of each level, by clock and interface, both modes |
| flow/ | Synthesis settings and the Tcl stages after synthesis |
| designs/, signoff/ | Sign-off configuration of each level, locked limits and open items |
| scripts/ | Stage hashing, floorplan check, congestion map and the project's own checks (scan shift, four-state reset, flat timing, layout figures, IR shares, the top's grid IR, idle power) |
| runs/ | Run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 with pytest (and numpy and scipy for the top's grid IR
estimate, `make own-top-ir`), and `signoff`, the sign-off command of this
machine, which judges every level. Only its SIGNOFF PASS counts as signed
off; the project's own checks (`make own`) stand beside it and replace none
of its checks.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model and unit tests, `signoff run --only lock,design,bench,coverage,mutants` at every level, the lane flow through global placement, `signoff run --early` at every level, and the floorplan check |
| `make test` | Model and unit tests only |
| `make place` | Every level through placement |
| `make lane-gds`, `make eq-gds`, `make top-gds` | A level from synthesis to GDS; each stage restarts from the saved database of the one before and is redone only when its inputs' content changes |
| `make signoff` | Every level to GDS, `signoff run` on each (partitions first), then `make own` |
| `make own`, `make own-bad` | The project's own checks, and their bad cases, each of which must fail |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, parasitics and SDC of every level in build/handoff |
