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

The design is **not signed off**. Both partitions are routed to GDS with no
router or DRC violation, and each has had a whole `signoff run` (both modes,
SS, TT and FF), which fails on timing and on a few other items listed below.
The top is placed (worst slack -65.3 ps at SS) but has no usable clock tree
yet, so it is not routed; its whole sign-off run passes the function checks
and leaves every layout check open. RTL freeze has not
been declared, and the base and Revision B outlines are not derived yet.
Every open sign-off item stands in `signoff/pending` with its figure and
reason.

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | routed, GDS, 0 DRC (run 19) | whole, FAIL: 24 checks pass | setup -34.9 ps at SS; hold -15.8/-26.0/-27.4 ps at SS/TT/FF; 64 pins over the slew limit; rtl comparison open |
| zsc_eq | routed, GDS, 0 DRC (run 18) | whole, FAIL: 23 checks pass | setup -38.6 ps at SS; hold -38.8/-42.4/-43.0 ps at SS/TT/FF; 68 pins over the slew limit; IR 0.79% against its 0.5% share; rtl comparison open |
| zsc_top | placed, -65.3 ps at SS (run 20) | whole run without a layout (run 21): function checks pass | clock tree (latency 760 ps median at SS), routing, GDS and every layout check |

The targets of the hand-off sheet are listed below against what has been
measured. Unless marked, figures come from the whole sign-off runs of run 19
(zsc_lane, flow of commit 9d2de0d) and run 18 (zsc_eq, flow of commit
17faebe with its side pins below the banks), both recorded in
runs/signoff.csv and both on
the RTL of commit 0a3852e, and from the whole run of the unrouted top (run
21) on that RTL. The lane's RTL has not changed since commit 77c2541.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane -34.9 ps, zsc_eq -38.6 ps; top -65.3 ps after placement (flow) | open |
| Hold at SS, TT, FF | no negative slack | lane -27.4 ps, zsc_eq -43.0 ps at FF (input registers clocked late) | open |
| Testbench | 11 runs pass | 11 of 11, also on the final netlists of both partitions (gatesim) | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.93% branches | met |
| Mutants | 26 of 30, 14 of 20 in control | top 28/30 and 20/20; lane 30/30 and 20/20 | met; top survivor listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 16,000 locked; 32,000 for LANE_MULTS = 1 by the specification's rule | 27,358 | open against the locked bound |
| Cells (estimate) | lane 25,000, zsc_eq 19,000, top 10,000 | 40,026 and 42,700 at synthesis (sign-off size check passes at both) | over the estimates |
| Core skew, insertion | 40 ps inside a partition; 100 and 595 ps flat | lane 39.8 ps and 285 ps, zsc_eq 59 ps and 291 ps | lane met, zsc_eq over its 40 ps share; flat not measured |
| IR drop | 0.5% per partition, 1.5% top | lane 0.44%, zsc_eq 0.79% | lane met, zsc_eq open |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on both routed partitions | met at the partitions |
| DRC, LVS | clean | 0 markers, LVS pass at both partitions | met at the partitions |
| Utilization | lane 54%, zsc_eq 52% | lane 56.5%, zsc_eq 54.3% after routing (own check) | open |
| SLVT share | at most 25% | lane 14.4%, zsc_eq 13.8% after routing | met |
| Channels | at most 12 um | 11.0 to 11.2 um (own check on run 20's placement; its east margin, 34.1 um, no longer matches the specification's 34.2 um, since zsc_eq grew) | met |
| Top global route | no overflow | 26,713 (CUGR, run 17) | open |
| Idle power | at most 15% of workload | 3.6% (own check, placed databases, no clock tree) | met before the tree |
| Revision B and pin comparison | both revisions signed off | not started | open |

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
