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
face), the routed equality partition (run 40: the banks in one row along
the north edge) and the routed top (run 39: four lanes and zsc_eq as hard
blocks, the top region between the lower lanes, port stages in the margins).

## Status

The design is **not signed off** as a whole. zsc_lane is signed off: its
run 35 passed a whole `signoff run` (SIGNOFF PASS, 27 checks, figures in
runs/signoff.csv). zsc_eq's run 40 ended SIGNOFF OPEN, which is not signed
off: it misses setup by 13.4 ps at 8 endpoints, output hold at FF by 1.8 ps
at one output, and the slew limit at 2 pins, all listed as pending. The
top's run 39 routed with 8 violations and signed off whole (FAIL, see the
table); LVS passes at every level. Every open sign-off item stands in
`signoff/pending` with its figure and reason.

What changed with runs 39 to 42 (runs/runs.rst, section 3.13):

- The top's stream and transcript data buses are pinned with their halves
  interleaved, because each port stage joins bit k with bit k + N/2. The
  top's worst path went from -1,840.8 to -556.7 ps and its route from 119
  to 8 violations (with 30 route iterations in place of 12).
- The store's grid halo is 0.5 um, so the rows above the store get their
  via stacks; run 37's 17.9 mV there is gone.
- The top's clock trunk steps every 60 um instead of 110 um.
- The trim stage also slows one cell a path on paths under 6 ps of hold,
  and zsc_eq runs a third ECO round that routes only the nets that it
  touches, followed by a second trim. zsc_eq's output hold misses fell from
  118 to one and its slew pins from 13 to 2.
- Not kept: a placement density of 0.40 at the top (run 41, 5,362
  overflow) and clone and split moves in the third round (run 42, -45.3 ps).

RTL freeze is **declared at commit fead92d**. Runs 39 to 42 were built on
that RTL, and none of their failures calls for an RTL change; coverage is
99.87% of lines and 98.95% of branches with no exclusion. A later RTL change
needs a reason from a report, a review or a failing test. The partitions
keep their sizes, so the outlines of specification section 7.1 stand.

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 35: routed, two ECO rounds, trim, GDS | whole: **PASS**, 27 checks | none; setup +5.1 ps at SS and hold +0.8 ps at FF are thin |
| zsc_eq | run 40: routed, three ECO rounds, two trims, GDS | whole: OPEN (every miss is on the pending list), 25 checks pass | setup -13.4 ps at SS (8 register-file endpoints behind one buffer); output hold -1.8 ps at FF (1 output); 2 slew pins (359 ps) |
| zsc_top | run 39: routed with 8 violations, no ECO (it stopped with DRT-1231), GDS | whole: FAIL, 21 checks pass; lvs failed only on its pending row (removed), record because the run was made without `--record` (runs/signoff.csv keeps run 37's top figures) | setup -556.7 ps (u_sout to its port stage, unbuffered routed wires), hold -29.5 ps at FF, 698 slew pins, port skew 61.4 ps, clock slew 74 ps, routing (8), IR 2.56% at the lanes' centre nodes, levels |

The targets of the hand-off sheet are listed below against what has been
measured. Sign-off figures come from runs 35, 40 and 39; the others are the
flow's own or the project's own checks, as marked.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane +5.1 ps (run 35), zsc_eq -13.4 ps (run 40), top -556.7 ps (run 39) | met at the lane |
| Hold at SS, TT, FF | no negative slack | lane met (+0.8 ps at FF); zsc_eq one output -1.8 ps at FF; top -1.3/-8.2/-29.5 ps (run 39) | met at the lane |
| Testbench | 11 runs pass | 11 of 11 on the current RTL | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.95% branches, no exclusion (commit fead92d) | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20; both partitions pass | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 16,000 locked; 32,000 for LANE_MULTS = 1 by the specification's rule | 27,359 | open against the locked bound |
| Core skew, insertion | 100 and 595 ps flat | flat on runs 35, 40 and 39 (own check): 315.6 ps and 646.2 ps at SS, the partitions' trees 49.6 to 77.9 ps inside, the top's own registers 315.6 ps | open |
| IR drop | 0.5% per partition, 1.5% top | lane 0.24%, zsc_eq 0.27%, top 2.56% at the lanes' centre nodes and 1.48% at its own cells (run 39) | met at the partitions |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on runs 35, 40 and 39 | met |
| DRC, LVS | clean | 0 markers, LVS pass at both partitions; top run 39: DRC pass (no marker outside the rules that stock blocks break, on 551 sampled windows), LVS pass | met at the partitions |
| Utilization | lane 54%, zsc_eq 52% | 53.9% and 53.2% after routing (runs 35, 40) | met |
| SLVT share | at most 25% | lane 16.6%, zsc_eq 14.3%, top 8.7% (runs 35, 40, 39) | met |
| Channels | at most 12 um | 11.232 and 10.368 um vertical, 11.232 um horizontal (specification 7.1) | met |
| Top global route | no overflow | CUGR 1,236 after the tree (run 39) | open |
| Idle power | at most 15% of workload | 3.6% (own check, placed databases, no clock tree) | met before the tree |
| Revision B and pin comparison | both revisions signed off | outline derived (specification 7.1); not built | open |

Runs 39 and 40 were built with the flow of commit 7f173cd from the RTL of
commit fead92d, run 40 from run 34's second-round database; the top's
finish took the routed database with ECO_REPAIR = 0 given on the command
line, after its ECO stage had stopped. CI (`.ci/run` from a clean clone with an empty HOME) passed on commit
f69446a in 16 minutes. The commits after it change records (the top's IR
and levels checks run again with `--only ir,levels` after zsc_eq's own run,
with the same IR figures and u_eq's node at 1.63%; the IR share and flat
timing misses in signoff/pending; wording of runs/runs.rst section 3.13)
and let the trim stage's two flavor lookups share one procedure, checked to
reproduce the lane's trim (659 swaps, +10.2 ps) with `make test` passing;
CI has not run on them.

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
| scripts/ | Stage hashing, floorplan check, congestion map and the project's own checks (scan shift, four-state reset, flat timing, layout figures, IR shares, idle power) |
| runs/ | Run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 with pytest, and `signoff`, the sign-off command of this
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
