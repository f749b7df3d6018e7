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
the north edge) and the routed top (run 48: four lanes and zsc_eq as hard
blocks, the top region between the lower lanes, port stages in the
margins, the west margin 24 um wide).

## Status

The design is **not signed off** as a whole. Both partitions are signed
off: zsc_lane's run 35 and zsc_eq's run 47 each passed a whole
`signoff run` (SIGNOFF PASS, 27 checks each, figures in runs/signoff.csv).
The top is not: its best routed layout (run 48) routes clean and passes
LVS, hold and levels, but misses setup, slew, clock and IR limits, listed
with their figures in `signoff/pending`. Run 48 was judged with
`signoff run --only` on the checks that the layout decides (no drc,
benches, coverage or mutants, not recorded); the top's last whole run is
run 46's (SIGNOFF OPEN, figures in runs/signoff.csv).

What changed with runs 43 to 48 (runs/runs.rst, section 3.14):

- A fourth ECO round places one buffer at each of the last misses (a
  repeater on a slow or far net, a delay buffer at a register or output
  under the hold target) and routes only the nets that it touches. It took
  zsc_eq from SIGNOFF OPEN (setup -13.4 ps, output hold -1.8 ps, 2 slew
  pins) to SIGNOFF PASS. Its first version (run 44) put a delay buffer at a
  gate's pin and broke the netlist, which sign-off's structure and equiv
  checks found; the round now takes only register and output pins and stops
  unless every net at a new buffer has one driver.
- When the ECO's router stops with DRT-1231 (a pin without access), the
  stage routes again in a new session with the wires around that pin
  removed. The top's ECO on run 39 (run 46) completed that way, but its
  result is worse at setup than run 39 (-973.5 ps, a scan connection across
  the die), so run 46 is recorded and not kept.
- The top's IR check is fed at bump sites on a 50 um grid, as the
  specification plans, instead of at every M9 strap: 3.6 to 5.0% (runs 46
  and 48) instead of 2.6% (run 39).
- The top's west margin is 24 um instead of 12 um (run 45), because the
  stream-out stage filled the narrow margin and its input wires detoured by
  up to 500 um. Global-route overflow fell from 1,233 to 84, and the
  unrepaired route's TNS from -42,600 to -14,584 ps. With the ECO stage on
  it (run 48) the top routes with no violation.

RTL freeze is **declared at commit fead92d**. Runs 39 to 48 were built on
that RTL, and none of their failures calls for an RTL change; coverage is
99.87% of lines and 98.95% of branches with no exclusion. A later RTL change
needs a reason from a report, a review or a failing test. The top's outline
changed with its west margin (specification section 7.1, both revisions).

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 35: routed, two ECO rounds, trim, GDS | whole: **PASS**, 27 checks | none; setup +5.1 ps at SS and hold +0.8 ps at FF are thin |
| zsc_eq | run 47: routed, four ECO rounds, two trims, GDS | whole: **PASS**, 27 checks | none; setup +3.7 ps at SS and output hold +1.4 ps at FF are thin |
| zsc_top | run 48: west margin 24 um, routed, ECO, GDS | `--only` the layout checks: FAIL, 11 pass (routing, LVS and levels fail only on pending rows written for run 45); last whole run: run 46, OPEN, 22 pass | setup -667.2 ps at SS (a scan connection across the die), 159 slew pins, port skew 71.1 ps, clock slew 148 ps, IR 5.01% with bump sites; hold met |

The targets of the hand-off sheet are listed below against what has been
measured. Sign-off figures come from runs 35, 47 and 48 (the last with `--only`); the others are the
flow's own or the project's own checks, as marked.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane +5.1 ps (run 35), zsc_eq +3.7 ps (run 47), top -667.2 ps (run 48) | met at both partitions |
| Hold at SS, TT, FF | no negative slack | lane met (+0.8 ps at FF); zsc_eq met (+1.4 ps at FF); top met, +7.7 ps (run 48) | met at both partitions |
| Testbench | 11 runs pass | 11 of 11 on the current RTL | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.95% branches, no exclusion (commit fead92d) | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20; both partitions pass | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 16,000 locked; 32,000 for LANE_MULTS = 1 by the specification's rule | 27,359 | open against the locked bound |
| Core skew, insertion | 100 and 595 ps flat | flat on runs 35, 40 and 39 (own check): 315.6 ps and 646.2 ps at SS, the partitions' trees 49.6 to 77.9 ps inside, the top's own registers 315.6 ps | open |
| IR drop | 0.5% per partition, 1.5% top | lane 0.24%, zsc_eq 0.27%; top 5.01% (VSS) and 3.63% (VDD) with bump sites (run 48), at the partitions' single centre nodes | met at the partitions |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on runs 35, 47 and 39 | met |
| DRC, LVS | clean | 0 markers and LVS pass at both partitions; top: LVS pass (run 48), DRC pass on 551 sampled windows (run 46; not run on run 48) | met at the partitions |
| Utilization | lane 54%, zsc_eq 52% | 53.9% and 53.2% after routing (runs 35, 47) | met |
| SLVT share | at most 25% | lane 16.6%, zsc_eq 14.3% (run 47), top 8.5% (run 45) | met |
| Channels | at most 12 um | 11.232 and 10.368 um vertical, 11.232 um horizontal (specification 7.1) | met |
| Top global route | no overflow | CUGR 84 after the tree (runs 45 and 48; 1,236 in run 39) | open |
| Idle power | at most 15% of workload | 3.6% (own check, placed databases, no clock tree) | met before the tree |
| Revision B and pin comparison | both revisions signed off | outline derived (specification 7.1); not built | open |

Run 47 was built with the flow of commit 6cc2415 (its fourth round from run
40's second trim), run 45 with the flow of commit 4bb4b02 from the RTL of
commit fead92d, and run 48 is run 45's route with the ECO stage of commit
4bb4b02; run 45's floorplan to global route ran with NUM_CORES = 4 given on
the command line and its route at the configured 8, and run 45's own
finish took ECO_REPAIR = 0 on the command line. CI (`.ci/run` from a clean
clone with an empty HOME) passed on commit 5f19096 in 20 minutes; the
commits after it change records (README, runs/, signoff/pending) and one comment in flow/scripts/eco_targets.tcl; CI has not run on them.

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
