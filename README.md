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
face), the routed equality partition (run 34: the banks in one row along
the north edge) and the routed top (run 37: four lanes and zsc_eq as hard
blocks, the top region between the lower lanes, port stages in the margins).

## Status

The design is **not signed off** as a whole. zsc_lane is signed off: its
run 35 passed a whole `signoff run` (SIGNOFF PASS, 27 checks, figures in
runs/signoff.csv). zsc_eq's run 34 fails on setup (-22.9 ps), output hold at
FF (-3.4 ps) and 13 slew pins. The top's run 37, built on these views,
routed with 119 violations and signed off whole (FAIL, see the table), with
no DRC marker on the sampled windows and LVS traced for the first time. Every
open sign-off item stands in `signoff/pending` with its figure and reason.

What changed with runs 33 to 38 (runs/runs.rst, section 3.12):

- The top's grid stacks from the rows to M7 take 78 nm cuts and at most two
  a layer, and each level's GDS names its own via cells after the level, so
  a block's vias no longer merge with the top's. The partitions in the top's
  GDS now match their own GDS, and LVS traces the top.
- A second ECO round repairs the partitions' routed result to a 40 ps setup
  margin and routes it again, and moves registers left on upper clock nets
  to a leaf. A trim stage then swaps cells and registers on failing paths to
  a faster flavor of the same footprint, on the routed wires.
- At the top, an output's select gate and the registers that only it reads
  stand at the pin, and the scan chains follow one clock net at a time in
  100 um bands, which took the tree's hold buffers from 6,330 to 1,818.
- The top's sign-off configuration names the AHB-Lite request registers that
  the netlist holds, and allows ahb_htrans[0] to go unread.

RTL freeze is **declared at commit fead92d**. Runs 33 to 38 built the top on
that RTL, and none of their failures calls for an RTL change; coverage is
99.87% of lines and 98.95% of branches with no exclusion. A later RTL change
needs a reason from a report, a review or a failing test. The partitions
keep their sizes, so the outlines of specification section 7.1 stand.

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 35: routed, two ECO rounds, trim, GDS | whole: **PASS**, 27 checks | none; setup +5.1 ps at SS and hold +0.8 ps at FF are thin |
| zsc_eq | run 34: routed, two ECO rounds, trim, GDS | whole: FAIL, 25 checks pass | setup -22.9 ps at SS (9 register-file endpoints); output hold -3.4 ps at FF (118 outputs); 13 slew pins (614 ps) on the bank write-data repair chains |
| zsc_top | run 37: routed with 119 violations, GDS | whole: FAIL, 13 checks pass; gatesim, equiv, rtl, power, drc and parasitics failed only on rows written for run 31 (removed), and structure and crossings pass with commit 5842650 (checked with `--only`) | routing (119 violations, 16 shorts in LVS), setup -1,840.8 ps inside the sout_ stage (routes out of the crowded west margin), hold -56.1 ps at FF, port skew 72 ps, IR 2.56%, slew |

The targets of the hand-off sheet are listed below against what has been
measured. Sign-off figures come from runs 35, 34 and 37; the others are the
flow's own or the project's own checks, as marked.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane +5.1 ps (run 35), zsc_eq -22.9 ps (run 34), top -1,840.8 ps (run 37) | met at the lane |
| Hold at SS, TT, FF | no negative slack | lane met (+0.8 ps at FF); zsc_eq outputs -3.4 ps at FF; top -16.2 ps at TT (run 37) | met at the lane |
| Testbench | 11 runs pass | 11 of 11 on the current RTL | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.95% branches, no exclusion (commit fead92d) | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20; both partitions pass | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 16,000 locked; 32,000 for LANE_MULTS = 1 by the specification's rule | 27,359 | open against the locked bound |
| Core skew, insertion | 100 and 595 ps flat | flat on runs 35, 34 and 37 (own check): 335.1 ps and 656.9 ps at SS, the partitions' trees 49.7 to 77.7 ps inside, the top's own registers 335.1 ps | open |
| IR drop | 0.5% per partition, 1.5% top | lane 0.24%, zsc_eq 0.27%, top 2.56% (run 37) | met at the partitions |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on runs 35 and 34; top run 37 scan shift PASS (2 chains, 11,094 flops) | met at the partitions |
| DRC, LVS | clean | 0 markers, LVS pass at both partitions; top run 37: 0 markers on the sampled windows, LVS traced with the router's 16 shorts | met at the partitions |
| Utilization | lane 54%, zsc_eq 52% | 53.9% and 53.2% after routing (runs 35, 34) | met |
| SLVT share | at most 25% | lane 16.6%, zsc_eq 14.6%, top 8.4% (runs 35, 34, 37) | met |
| Channels | at most 12 um | 11.232 and 10.368 um vertical, 11.232 um horizontal (specification 7.1) | met |
| Top global route | no overflow | CUGR 1,252 after the tree (run 37), bottleneck under zsc_eq's south-west corner | open |
| Idle power | at most 15% of workload | 3.6% (own check, placed databases, no clock tree) | met before the tree |
| Revision B and pin comparison | both revisions signed off | outline derived (specification 7.1); not built | open |

Runs 34, 35 and 37 were built with the flow of commits 2b379b1 to 9f1d3be
from the RTL of commit fead92d. The top's sign-off run used the
configuration of commit 9f1d3be; the crossing and unread-input entries of
commit 5842650 were checked on run 37 with `--only crossings,structure`.
The partitions' ECO rounds started from run 29's and run 30's routed
databases, which were built with the flow of commits 0f20136 to eb7c8c8.
CI (`.ci/run` from a clean clone with an empty HOME) passed on commit
7fabde6 in 18 minutes. Later commits change records, drop an unused
procedure argument in flow/scripts/port_registers.tcl, and give the ECO and
trim stages one procedure for the routed parasitics (flow/scripts/extract.tcl,
checked to reproduce the lane's trim and ECO figures); CI has not run on them.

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
