# Knot-ZSC zerocheck sumcheck engine

Knot-ZSC is the prover side of a zerocheck for a zero-knowledge proof
accelerator. For a table of 2^n rows (n up to 20) and eight columns it runs
the sumcheck protocol on eq(tau, x) * C(x) over the degree-4 extension of the
Mersenne prime field 2^31 - 1, with the gate C held in microcode. It is
implemented in ASAP7 for a 1.1 GHz core clock as three hardened levels: the
lane (placed four times), the equality partition and the top, with 41 SRAMs.

<img src="runs/pictures/zsc_lane_routed.png" width="320" alt="zsc_lane routed">
<img src="runs/pictures/zsc_eq_routed.png" width="320" alt="zsc_eq routed">

The pictures are the routed lane (run 27 in runs/runs.rst: the eight banks in
four columns of two along the west edge, the datapath beside the east port
face) and the routed equality partition (run 28: the banks in one row along
the north edge).

## Status

The design is **not signed off**. Both partitions were rebuilt at new sizes
and each has had a whole `signoff run` on its new layout (run 27 for the
lane, run 28 for zsc_eq, both recorded in runs/signoff.csv). The top has been
placed on their abstracts (run 26) but is not routed, because its global
route still overflows. Every open sign-off item stands in `signoff/pending`
with its figure and reason.

What changed with runs 22 to 28:

- The stream and transcript port stages hand the core half-width words, so
  146, 132 and 140 wires cross the channels instead of 274, 260 and 268.
- Synthesis maps register arrays word by word, so every flop keeps its RTL
  name: sign-off's rtl comparison now passes on both partitions.
- The partitions are planned at 51.5% and 49.5% so that they meet 54% and
  52% after routing (they read 53.7% and 52.3%), and zsc_eq has a denser M5 grid
  beside its banks (IR 0.79% to 0.24%).
- The top has a planned clock trunk (root gates at a hub beside core_clk,
  buffer chains along the channels, taps per zone, branches padded to the
  latest one): every branch between 532 and 570 ps at SS on run 25, against
  760 ps with the tree builder alone.
- An ECO stage after routing repairs slew, setup and hold on extracted
  parasitics and reroutes only the touched nets (the lane's 64 slew misses
  are gone; zsc_eq skips it, see below).
- The base and Revision B outlines are derived together in the
  specification, section 7.1.
- zsc_eq now drives one eqv copy for each lane (commit afbcc49), so that the
  lower lanes' copies leave its south face; this RTL is not built yet.

RTL freeze is **not declared**. The top's global route overflowed at the
junctions of the vertical and horizontal channels (461, run 26), and the
per-lane eqv copies, the last RTL change that the runs call for, still have
to be built and routed at the top.

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 27: routed, ECO, GDS, 0 DRC | whole, FAIL: 22 checks pass | setup -10.1 ps at SS, hold -24.7 ps at FF (input registers); IR 0.60% at the bank clock buffers; rtl and electrical failed only on pending rows that are now removed |
| zsc_eq | run 28 (RTL before the eqv copies): routed, GDS, 0 DRC, no ECO | whole, FAIL: 21 checks pass | setup -36.9 ps, hold -59.4 ps (sum inputs); 64 slew pins; 2 clock pins at 92.9 ps of slew at TT; rtl and ir failed only on pending rows that are now removed |
| zsc_top | run 26: placed on the new abstracts, 461 global-route overflow | whole run without a layout (run 21) | clock tree, routing, GDS and every layout check |

The targets of the hand-off sheet are listed below against what has been
measured. Sign-off figures come from runs 27 and 28; the others are the
flow's own or the project's own checks, as marked.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane -10.1 ps, zsc_eq -36.9 ps; top -97.4 ps after the tree (flow, run 25) | open |
| Hold at SS, TT, FF | no negative slack | lane -24.7 ps, zsc_eq -59.4 ps, both at input registers clocked late | open |
| Testbench | 11 runs pass | 11 of 11 on the current RTL | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.95% branches, no exclusion | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20; both partitions pass | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 16,000 locked; 32,000 for LANE_MULTS = 1 by the specification's rule | 27,359 | open against the locked bound |
| Core skew, insertion | 100 and 595 ps flat | lane 56.2 ps and 280 ps, zsc_eq 97 ps and 325 ps inside; top branches 532 to 570 ps at SS (flow, run 25); flat not measured | open |
| IR drop | 0.5% per partition, 1.5% top | lane 0.60%, zsc_eq 0.24% | lane open |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on both routed partitions (runs 27 and 28) | met at the partitions |
| DRC, LVS | clean | 0 markers, LVS pass at both partitions | met at the partitions |
| Utilization | lane 54%, zsc_eq 52% | 53.7% and 52.3% after routing (runs 27, 28) | met |
| SLVT share | at most 25% | lane 17.0%, zsc_eq 12.0% (runs 27, 28) | met |
| Channels | at most 12 um | 11.232 and 10.368 um vertical, 11.232 um horizontal (specification 7.1) | met |
| Top global route | no overflow | 461 (CUGR, run 26) | open |
| Idle power | at most 15% of workload | 3.6% (own check, placed databases, no clock tree) | met before the tree |
| Revision B and pin comparison | both revisions signed off | outline derived (specification 7.1); not built | open |

The sign-off runs of runs 27 and 28 were made from a checkout of commit
2ac2ed8, whose RTL is the one those layouts were built from. CI (`.ci/run`
from a clean clone with an empty HOME) passed on commit 7076fee in 13
minutes.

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
