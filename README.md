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

The pictures are the routed lane (run 29 in runs/runs.rst: the eight banks in
four columns of two along the west edge, the datapath beside the east port
face), the routed equality partition (run 30: the banks in one row along
the north edge) and the routed top (run 31: four lanes and zsc_eq as hard
blocks, the top region between the lower lanes, port stages in the margins).

## Status

The design is **not signed off**. Both partitions were rebuilt with a port
hold budget and each has had a whole `signoff run` on its new layout (run 29
for the lane, run 30 for zsc_eq, both recorded in runs/signoff.csv). The top
(run 31) has been placed, clocked, routed and streamed to GDS on their
views, from 1,702 global-route overflow at the west channel junction, with
137 routing violations left, and signed off whole for the first time (FAIL,
6 checks pass). Run 32 rebuilt the top to GDS with the flow's fixes (not
signed off). Every open sign-off item stands in `signoff/pending` with its
figure and reason.

What changed with runs 29 to 31:

- A partition's outputs change no sooner than 36 ps after its mean clock
  arrival, and its inputs count on that (specification section 6). Every
  input hold miss of both partitions is gone.
- zsc_eq drives one eqv copy for each lane, the lower lanes' copies from its
  south face.
- The ECO after routing routes every net again along the kept guides, since
  routing only the touched nets stopped with DRT-1231 and a retry in the
  same session left 2,546 violations.
- The top's hold repair may use the HB delay cells (6,755 buffers, where
  plain buffers stopped at 10,048 with RSZ-0060), its clock gates are SLVT
  ICGx2, and with CUGR its global-route stage repairs on placement
  parasitics and the route stage makes the guides again.
- zsc_port_tx registers port_ready and keeps its state for either value, so
  the top's late ready inputs reach no adder and no clock-gate enable
  (commit fead92d, proved equal at the ports). Run 31 predates it.

RTL freeze is **not declared**. The top has not yet been built on the RTL
of commit fead92d, and its congestion at the west junction may still call
for a change.

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 29: routed, ECO, GDS, 0 DRC | whole, FAIL: 24 checks pass | setup -6.8 ps at SS (scan_in to its chain's first flop, eqv inputs by 5 ps); 2 clock pins at 83.5 ps of slew at TT; ir failed only on a pending row that is now removed |
| zsc_eq | run 30: routed, ECO, GDS, 0 DRC | whole, FAIL: 24 checks pass | setup -66.3 ps (bank write data after the ECO's full route); output hold -3.1 ps at FF; 13 slew pins; clocks failed only on a pending row that is now removed |
| zsc_top | run 31: routed with 137 violations, GDS; run 32: 105 violations, GDS, not signed off | run 31 whole, from commit 6e75728: FAIL, 6 checks pass | run 31: setup -3,348 ps, hold -366.7 ps, name clash in final.v stops six checks, 766 M4.AUX.3 markers, partition cells differ in the GDS (LVS not traced); run 32 flow: setup -1,221.9 ps at the sout_data output buffers |

The targets of the hand-off sheet are listed below against what has been
measured. Sign-off figures come from runs 29 and 30; the others are the
flow's own or the project's own checks, as marked.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane -6.8 ps, zsc_eq -66.3 ps, top -3,348 ps (run 31); top -1,221.9 ps (flow, run 32) | open |
| Hold at SS, TT, FF | no negative slack | lane met; zsc_eq inputs met, outputs -3.1 ps at FF; top -37.5 ps at FF (flow) | open |
| Testbench | 11 runs pass | 11 of 11 on the current RTL | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.95% branches, no exclusion (commit fead92d) | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20; both partitions pass | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 16,000 locked; 32,000 for LANE_MULTS = 1 by the specification's rule | 27,359 | open against the locked bound |
| Core skew, insertion | 100 and 595 ps flat | lane 75.7 ps and 291 ps, zsc_eq 47.8 ps and 324 ps inside; top branches 538 to 563 ps at SS (flow estimate, run 31); flat not measured | open |
| IR drop | 0.5% per partition, 1.5% top | lane 0.24%, zsc_eq 0.28% | met at the partitions |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on both routed partitions (runs 29 and 30) | met at the partitions |
| DRC, LVS | clean | 0 markers, LVS pass at both partitions; top run 31: 766 M4.AUX.3 markers, LVS not traced | met at the partitions |
| Utilization | lane 54%, zsc_eq 52% | 53.8% and 53.1% after routing (runs 29, 30) | met |
| SLVT share | at most 25% | lane 15.5%, zsc_eq 12.0% (runs 29, 30) | met |
| Channels | at most 12 um | 11.232 and 10.368 um vertical, 11.232 um horizontal (specification 7.1) | met |
| Top global route | no overflow | 51 at placement, 1,702 after the tree (CUGR, run 31), 1,361 (run 32) | open |
| Idle power | at most 15% of workload | 3.6% (own check, placed databases, no clock tree) | met before the tree |
| Revision B and pin comparison | both revisions signed off | outline derived (specification 7.1); not built | open |

Runs 29 and 30 were built with the flow of commits 0f20136 to eb7c8c8.
Later changes to shared scripts add paths and options that the partitions
leave unused, and their sign-off runs read partition RTL unchanged since
commit afbcc49. Run 31 was built with the flow of commit df686fa from RTL
identical to that of afbcc49, and run 32 with the flow of commit b49f7d0
from the RTL of commit fead92d. CI (`.ci/run` from a clean clone with an empty HOME) passed on commit
61fb2fe in 16 minutes.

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
