# Knot-ZSC zerocheck sumcheck engine

Knot-ZSC is the prover side of a zerocheck for a zero-knowledge proof
accelerator. For a table of 2^n rows (n up to 20) and eight columns it runs
the sumcheck protocol on eq(tau, x) * C(x) over the degree-4 extension of the
Mersenne prime field 2^31 - 1, with the gate C held in microcode. It is
implemented in ASAP7 for a 1.1 GHz core clock as three hardened levels: the
lane (placed four times), the equality partition and the top, with 41 SRAMs.

<img src="runs/pictures/zsc_lane_routed.png" width="320" alt="zsc_lane routed">
<img src="runs/pictures/zsc_eq_routed.png" width="320" alt="zsc_eq routed">

The pictures are the routed lane (run 19 in runs/runs.rst: the eight banks in
four columns of two along the west edge, the datapath beside the east port
face) and the routed equality partition (run 18: the banks in one row along
the north edge).

## Status

The design is **not signed off**. The last whole `signoff run` of each
partition is from the previous layouts (runs 18 and 19 in runs/runs.rst),
and the top has no routed layout yet. Since then the partitions have been
rebuilt at new sizes (runs 27 and 28) and the top has been placed on their
abstracts (run 26); the figures below say which run they come from. Every
open sign-off item stands in `signoff/pending` with its figure and reason.

What changed with runs 22 to 28:

- The stream and transcript port stages hand the core half-width words, so
  146, 132 and 140 wires cross the channels instead of 274, 260 and 268.
- Synthesis maps register arrays word by word, so every flop keeps its RTL
  name; sign-off's rtl comparison, which had failed on both partitions,
  passes on their new netlists (checked on the synthesized netlists only).
- The partitions are planned at 51.5% and 49.5% so that they meet 54% and
  52% after routing, and zsc_eq has a denser M5 grid beside its banks.
- The top has a planned clock trunk (root gates at a hub beside core_clk,
  buffer chains along the channels, taps per zone, branches padded to the
  latest one): every branch between 532 and 570 ps at SS on run 25, against
  760 ps with the tree builder alone.
- An ECO stage after routing repairs slew, setup and hold on extracted
  parasitics and reroutes only the touched nets.
- The base and Revision B outlines are derived together in the
  specification, section 7.1.

RTL freeze is **not declared**. The top's global route still overflows at
the junctions of the vertical and horizontal channels (461, run 26), and the
runs call for one more RTL change: a copy of eqv for each lane, with the
lower lanes' copies on zsc_eq's south face.

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 27: routed, 0 router violations, ECO stage running at landing time | whole run of run 19 (previous layout): 24 checks pass | setup and hold at the eqv inputs (run 19: -34.9 ps, -27.4 ps) |
| zsc_eq | run 28: routed at landing time | whole run of run 18 (previous layout): 23 checks pass | hold at the sum inputs (run 28's global route: -95 ps); slack, electrical, ir and rtl open at run 18 |
| zsc_top | run 26: placed on the new abstracts, 461 global-route overflow | whole run without a layout (run 21) | clock tree, routing, GDS and every layout check |

The targets of the hand-off sheet are listed below against what has been
measured. Figures from sign-off are marked with their run; the others are
the flow's own or the project's own checks.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane -34.9 ps, zsc_eq -38.6 ps (sign-off, runs 19 and 18); top -97.4 ps after the tree (flow, run 25) | open |
| Hold at SS, TT, FF | no negative slack | lane -27.4 ps, zsc_eq -43.0 ps at FF (sign-off, runs 19 and 18), input registers clocked late | open |
| Testbench | 11 runs pass | 11 of 11 on the current RTL | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.94% branches, no exclusion | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20; lane 30/30 and 20/20 (run 19) | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 16,000 locked; 32,000 for LANE_MULTS = 1 by the specification's rule | 27,359 | open against the locked bound |
| Core skew, insertion | 100 and 595 ps flat | top branches 532 to 570 ps at SS (flow, run 25); partitions 39.8 and 59 ps of skew (runs 19, 18); flat not measured | open |
| IR drop | 0.5% per partition, 1.5% top | lane 0.44% (run 19); zsc_eq 0.79% (run 18), 0.29% with the new grid on run 18's layout (not signed off) | zsc_eq open |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on both routed partitions of runs 18 and 19 | met at the partitions |
| DRC, LVS | clean | 0 markers, LVS pass at both partitions (runs 18, 19) | met at the partitions |
| Utilization | lane 54%, zsc_eq 52% | 56.5% and 54.3% after routing (runs 19, 18); planned again at 51.5% and 49.5% (runs 27, 28) | open |
| SLVT share | at most 25% | lane 14.4%, zsc_eq 13.8% after routing (runs 19, 18) | met |
| Channels | at most 12 um | 11.232 and 10.368 um vertical, 11.232 um horizontal (specification 7.1) | met |
| Top global route | no overflow | 461 (CUGR, run 26) | open |
| Idle power | at most 15% of workload | 3.6% (own check, placed databases, no clock tree) | met before the tree |
| Revision B and pin comparison | both revisions signed off | outline derived (specification 7.1); not built | open |

CI (`.ci/run` from a clean clone with an empty HOME) passed on commit
9cb50cf in 13 minutes.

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
