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
`signoff run` (SIGNOFF PASS, 27 checks each, figures in runs/signoff.csv),
and zsc_eq's last ECO round, rebuilt with the committed flow (run 50),
gives run 47's database byte for byte. zsc_lane's run 35 does not rebuild
exactly: its first ECO round predates the rule that moves a slow register
clock pin to a leaf net, and with the committed flow that round moves two
pins and changes 257 cells instead of 267. That rebuilt lane (run 51)
also passes a whole sign-off run (SIGNOFF PASS, 28 checks, not recorded
because the top is built on run 35's views), with its output hold at FF
only 0.015 ps above the limit. The top is not signed off: its best routed
layout (run 49) routes clean and passes LVS, hold and levels in a whole
sign-off run (SIGNOFF OPEN, 24 checks passed, every failure on a pending
row), but misses setup, slew, capacitance, clock and IR limits, listed
with their figures in `signoff/pending`.

What changed with runs 49 to 51 (runs/runs.rst, section 3.15):

- The fourth ECO round now runs on the top after its first one. It gives
  weak buffers on slow wires the strongest buffer cell (120 on run 48),
  finds bused names, which it had skipped because the database escapes
  their brackets, and no longer queries slack inside a loop over found
  paths, which crashed OpenSTA. Setup at SS went from -667.2 ps (run 48)
  to -488.9 ps, and from -31.6 to -18.4 ns in all.
- The repeaters that the round places halfway along a net end up at a
  partition's edge when the net crosses a partition, so the top's long
  wires stay long (135 slew pins, 18 capacitance pins). The top needs
  repeater sites planned at placement.
- The IR check places each partition's whole current at one node at its
  centre (5.01% on VSS), so its pending row is a 'tool:' item. The
  project's own solve of the top's grid with
  the partitions' currents spread over their supply vias
  (`make own-top-ir`) stands in and reads 2.35%, worst on margin rails
  whose rows end inside a partition's grid halo, short of the last strap;
  with its drops at the partitions' vias every stack of top and partition
  drop passes (at most 1.63% against 2%, `make own-ir`).
- Functional mode no longer times the scan inputs: the kit's scan flops
  carry SI checks without an SE condition, and `make own-scan-enable`
  shows every scan flop's SE pin at 0 in that mode. Run 49's whole run
  was judged before this change, and its worst path is such a scan
  connection (-488.9 ps); judged again with `--only` under the new SDC,
  its worst setup path is -229.4 ps, on the AHB-Lite address into the
  microcode store.

RTL freeze is **declared at commit fead92d**. Runs 39 to 51 were built on
that RTL, and none of their failures calls for an RTL change; coverage is
99.87% of lines and 98.95% of branches with no exclusion. A later RTL change
needs a reason from a report, a review or a failing test. The top's outline
changed with its west margin (specification section 7.1, both revisions).

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 35: routed, two ECO rounds, trim, GDS | whole: **PASS**, 27 checks | none; setup +5.1 ps at SS and hold +0.8 ps at FF are thin |
| zsc_eq | run 47: routed, four ECO rounds, two trims, GDS | whole: **PASS**, 27 checks | none; setup +3.7 ps at SS and output hold +1.4 ps at FF are thin |
| zsc_top | run 49: west margin 24 um, routed, two ECO rounds, GDS | whole: OPEN, 24 pass | setup -488.9 ps at SS on a scan connection across the die (-229.4 ps under the new SDC, `--only`), shift -229.5 ps, 135 slew and 18 capacitance pins, port skew 63.0 ps, clock slew 148 ps, IR 5.01% by sign-off (tool: lumped partition currents) and 2.35% by the own solve; hold met |

The targets of the hand-off sheet are listed below against what has been
measured. Sign-off figures come from runs 35, 47 and 49 (whole runs); the others are the
flow's own or the project's own checks, as marked.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane +5.1 ps (run 35), zsc_eq +3.7 ps (run 47), top -488.9 ps (run 49; -229.4 ps under the new SDC, `--only`) | met at both partitions |
| Hold at SS, TT, FF | no negative slack | lane met (+0.8 ps at FF); zsc_eq met (+1.4 ps at FF); top met, +3.0 ps at FF (run 49) | met at both partitions |
| Testbench | 11 runs pass | 11 of 11 on the current RTL | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.95% branches, no exclusion (commit fead92d) | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20; both partitions pass | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 16,000 locked; 32,000 for LANE_MULTS = 1 by the specification's rule | 27,359 | open against the locked bound |
| Core skew, insertion | 100 and 595 ps flat | flat on runs 35, 47 and 49 (own check): 292.3 ps and 621.1 ps at SS, the partitions' trees 49.4 to 77.8 ps inside, the top's own registers 292.3 ps | open |
| IR drop | 0.5% per partition, 1.5% top | lane 0.24%, zsc_eq 0.27%; top 5.01% (VSS) and 3.63% (VDD) by sign-off with bump sites (run 49), at the partitions' single centre nodes; 2.35% and 2.13% by the own solve with the partitions' currents on their vias | met at the partitions |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on runs 35, 47 and 49 | met |
| DRC, LVS | clean | 0 markers and LVS pass at both partitions; top: LVS pass and DRC pass on 572 of 2,860 windows (run 49) | met at the partitions |
| Utilization | lane 54%, zsc_eq 52% | 53.9% and 53.2% after routing (runs 35, 47) | met |
| SLVT share | at most 25% | lane 16.6%, zsc_eq 14.3% (run 47), top 8.4% (run 49, own layout check) | met |
| Channels | at most 12 um | 11.232 and 10.368 um vertical, 11.232 um horizontal (specification 7.1) | met |
| Top global route | no overflow | CUGR 84 after the tree (runs 45 and 48; 1,236 in run 39) | open |
| Idle power | at most 15% of workload | 3.6% (own check, placed databases, no clock tree) | met before the tree |
| Revision B and pin comparison | both revisions signed off | outline derived (specification 7.1); not built | open |

Run 47 was built with the flow of commit 6cc2415 (its fourth round from run
40's second trim), and the committed flow rebuilds that round exactly (run
50). Run 45 was built with the flow of commit 4bb4b02 from the RTL of
commit fead92d, run 48 is run 45's route with the ECO stage of commit
4bb4b02, and run 49 is run 48's database with the fourth round of commit
c454030, except that its run still made the slack query inside the loop
over the found paths; the committed round makes it after the loop, which
asks the same question, but the top's round was not run again to show that
its choices are the same. Run 45's floorplan to global route ran
with NUM_CORES = 4 given on the command line and its route at the
configured 8, and run 45's own finish took ECO_REPAIR = 0 on the command
line. CI (`.ci/run` from a clean clone with an empty HOME) passed on commit
a8db27f in 18 minutes and again on commit f957526 in 18 minutes. The
commits after it change the README, move the fourth round's name lookups
into flow/scripts/eco.tcl (zsc_eq's round rerun with them gives run 47's
database byte for byte) and let `make own` run the top's grid solve once;
CI has not run on them.

`make handoff` was run on the existing builds (runs 35, 47 and 49, with
`-o top-gds -o top-abstract`, after the top's views of run 49 were written
by its abstract stage): it assembled the GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC of every level in build/handoff (30 files). It has
not been run end to end from a clean checkout, nor has `make signoff`.

The SDC change of commit a8db27f is an input of every stage of the top, so
`make top-gds` redoes the top from its first stage; in the flow's own mode
the SDC times as before. The ECO scripts changed since zsc_lane's run 35 and
zsc_eq's run 47, so their ECO stages are redone too: zsc_eq's fourth round
gives run 47's database again (run 50), while zsc_lane's first round now
moves two clock pins that run 35's did not (run 51, which passes).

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
