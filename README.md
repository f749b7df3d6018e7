# Knot-ZSC zerocheck sumcheck engine

Knot-ZSC is the prover side of a zerocheck for a zero-knowledge proof
accelerator. For a table of 2^n rows (n up to 20) and eight columns it runs
the sumcheck protocol on eq(tau, x) * C(x) over the degree-4 extension of the
Mersenne prime field 2^31 - 1, with the gate C held in microcode. It is
implemented in ASAP7 for a 1.1 GHz core clock as three hardened levels: the
lane (placed four times), the equality partition and the top, with 41 SRAMs.

<img src="runs/pictures/zsc_top_routed.png" width="420" alt="zsc_top routed">

The picture is the routed top of run 77 (runs/runs.rst, section 3.24,
drawn by the flow's GDS stage): four lanes and zsc_eq as hard blocks, the
top region between the lower lanes, the port stages in the margins.

## Status

The design is **not signed off** as a whole.

- zsc_lane and zsc_eq are signed off. Runs 35 and 47 each passed a whole
  `signoff run` (SIGNOFF PASS, 27 checks), and the committed flow from a
  clean checkout built runs 62 and 63, which passed too (setup +1.6 ps and
  +0.6 ps at SS, hold +1.3 ps and +1.1 ps at FF, all thin). On the current
  build machine the same flow built run 72, which repeats run 62's figures
  and passed on the mended bench, and run 73, a zsc_eq that differs from
  run 63 with no change to its inputs and passed too (setup +2.1 ps at SS,
  hold +1.2 ps at FF).
- No top is laid out with the current RTL. Commit 1c4a5bd makes the
  AHB-Lite core half finish an access from its own copy of the address,
  write flag and write data, so that a fabric reset that cuts a microcode
  access no longer rewrites another store line (bench run
  fabric_reset_cut fails without it and passes with it). Commit f828836
  makes the slave's held fields reload under the synchronized fabric reset
  only from its second edge, and holds the write data under it, so that
  the copy is taken from held fields at every clock ratio that
  specification 5.1 allows, with the request's path at the crossing's
  909 ps bound (specification 5.2). The top unit tests' run
  fabric_reset_path puts that delay on the path and cuts 4,552 register
  and microcode accesses, idle and while an instance runs, at core_clk
  1.00 to 1.99 ns against the 2.0 ns fabric_clk: none fails on the
  current RTL, and 97 fail on commit b9a3b82's slave (runs/runs.rst,
  section 3.26).
- Run 77 (commit 24ecaeb's RTL, without the copy; run 75 with the closing
  round of commit 3200fb1) is the last finished layout of the top. Its
  whole sign-off run passed slack (setup +2.4 ps at SS, hold +5.0, +8.0
  and +0.7 ps at SS, TT and FF), clocks, electrical, crossings, DRC, LVS
  and routing, and failed levels and record because the partitions' runs
  were missing beside its build. Its databases and its second whole run
  were lost with the build machine (runs/runs.rst, sections 3.24 and
  3.25). Run 78 (zsc_lane) passed its whole sign-off run again with run
  72's figures on the machine after that, and run 79 (zsc_eq) did not
  finish. The build machine was replaced once more, so runs 80 (zsc_lane)
  and 81 (zsc_eq) rebuild the partitions from commit b9a3b82 (runs/runs.rst,
  section 3.26). Run 80's flow repeated run 72's zsc_lane_ss.lib, and its
  whole sign-off run had not ended at these records. Run 81 was in its
  first ECO round, and the top with both mends (run 82) waits for their
  views.
- Run 60 (on the RTL before commit 3f7b77e) is the top whose whole
  sign-off run ended SIGNOFF OPEN on the IR 'tool:' row; it lacks both RTL
  changes.
- Open besides: the top's IR share by the own solve, flat timing across
  the levels on run 77 (own check: hold -14.0 ps at FF, setup -5.1 ps at
  SS, clock skew 345.8 ps and insertion 657.2 ps against 100 and 595 ps),
  the partitions' own tree skews over the architecture's 40 ps, the top's
  global-route overflow, `make signoff` and `make handoff` as whole recipes
  from a clean checkout (run 77's hand-off was made from its saved stages),
  and Revision B.

RTL freeze was declared at commit fead92d. The only changes since are the
AHB-Lite slave's mends for a fabric reset during an access: commit 3f7b77e,
its reset-pin change (commit 24ecaeb), the core half's copy (commit 1c4a5bd)
and the delayed reload of the held fields (commit f828836, with a comment
corrected after it). A later RTL change needs a reason from a report, a
review or a failing test. Each run, its commit, its figures and what was not
run are recorded in runs/runs.rst, and each open item stands in
signoff/pending with its figure.

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 35: routed, two ECO rounds, trim, GDS | whole: **PASS**, 27 checks | none; setup +5.1 ps at SS and hold +0.8 ps at FF are thin |
| zsc_eq | run 47: routed, four ECO rounds, two trims, GDS | whole: **PASS**, 27 checks | none; setup +3.7 ps at SS and output hold +1.4 ps at FF are thin |
| zsc_top, current RTL (commit f828836) | none yet; run 82 waits for the partitions' runs 80 and 81 | none | not laid out |
| zsc_top, commit 24ecaeb's RTL | run 77: run 75 (ECO rounds one and four to nine) with the closing round of commit 3200fb1, GDS; databases lost with the build machine | whole: **FAIL**, 27 pass (levels, record: partition runs missing beside the build) | slack, electrical, clocks, crossings, LVS and routing pass (setup +2.4 ps at SS, hold +0.7 ps at FF, thin); see runs/runs.rst section 3.24 |
| zsc_top | run 60: run 49 with ECO rounds five to ten, GDS, on the RTL before commit 3f7b77e | whole: **OPEN**, 27 pass | the AHB-Lite slave's fabric-reset fault is not mended in it; IR 5.01% by sign-off (tool: lumped partition currents) and 2.30% by the own solve against 1.5%; setup +6.3 ps at SS, hold +2.6 ps at FF, port skew 45.1 ps at FF (bound 45.45 ps) and slew 0.318 ns (bound 0.32 ns) are thin |
| zsc_top, with the slave's mend | run 74: clean checkout at commit d4276ea, route, ECO rounds one and four to nine, GDS; RTL before commit 24ecaeb | whole (top-signoff): **FAIL**, 23 pass | crossings (fabric_rst_n in the slave's registers, changed by commit 24ecaeb), setup -102.4 ps at SS, func hold -39.5/-67.4/-89.9 ps at SS/TT/FF, shift hold -125.3 ps at FF, port skew 80.4 ps at SS, 3 slew pins up to 0.3485 ns, IR open (tool:); LVS, DRC, routing pass; run 75 on commit 24ecaeb not finished |
| zsc_top, from the configuration | run 69: clean checkout, run 66's stages to the fourth ECO round, then the configuration's rounds five to seven (commit 0a55ab5), GDS | whole (top-signoff): **FAIL**, 24 pass | setup -33.2 ps and hold -1.4 ps at SS (func), hold -30.5 ps at FF (shift, a scan input), 9 slew pins up to 0.395 ns; clocks, LVS, routing, DRC pass (signoff/pending, top_rebuild); run 70 with rounds six to eight of commit 1017709: -25.4 ps and -11.3 ps at SS by make routed-timing, no sign-off run; run 71 (rounds of commit 74c5a3b) lost in its sixth round with the build machine; not the hand-off |

The targets of the hand-off sheet are listed below against what has been
measured. Sign-off figures come from runs 35 (not rebuilt exactly by the
committed flow; its rebuild, run 51, passes too), 47 (commit 6cc2415), 60 (ECO
rounds of commits a7af1dc and ac78bc7) and 77 (closing round of commit
3200fb1), each a whole run; the others are the flow's own or the project's
own checks, as marked, on the same runs.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane +5.1 ps (run 35), zsc_eq +3.7 ps (run 47), top +2.4 ps (run 77; +9.9 ps in shift mode) | met |
| Hold at SS, TT, FF | no negative slack | lane met (+0.8 ps at FF); zsc_eq met (+1.4 ps at FF); top +5.0, +8.0 and +0.7 ps (run 77) | met |
| Testbench | every run passes | 16 of 16 on commit f2354de (sign-off's bench check; 35.2 s for the twelve runs by tb/run.sh); the top unit tests' fabric_reset_path run passes on the current RTL, 4,552 cuts | met |
| Coverage | 90% lines and branches | 99.875% lines, 98.965% branches, no exclusion (sign-off's coverage check on commit f2354de) | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20 (sign-off's mutants check on commit f2354de); both partitions pass | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
| Round cycles (n = 11, round 2) | 32,000 for LANE_MULTS = 1 (about 16,000 for two multipliers, scaled inversely) | 27,359 (run 60's bench) | met |
| Core skew, insertion | 100 and 595 ps flat | flat on runs 35, 47 and 60 (own check): 299.2 ps and 625.4 ps at SS, the core reset synchronizer at 326.1 ps; the levels' means within 37 ps; the partitions' trees 49.4 to 77.9 ps inside; sign-off's port skew 45.1 ps against 45.45 ps (run 60) | open |
| IR drop | 0.5% per partition, 1.5% top | lane 0.24%, zsc_eq 0.27%; top 5.01% (VSS) and 3.63% (VDD) by sign-off with bump sites (run 60), at the partitions' single centre nodes; 2.30% and 2.12% by the own solve with the partitions' currents on their vias. On the new grid (run 64 with commit 701725c, first ECO round, not closed): 2.95% and 2.64% by sign-off's check, 1.33% and 1.29% by the own solve | met at the partitions; the top's grid meets its share by the own solve on run 64, which is not closed |
| Scan shift, four-state reset (own) | every chain shifts; no unknown control output | PASS on runs 35, 47 and 60 | met |
| DRC, LVS | clean | 0 markers and LVS pass at both partitions; top run 60: DRC pass on 572 of 2,860 windows, LVS pass, no router violation | met |
| Utilization | lane 54%, zsc_eq 52% | 53.9% and 53.2% after routing (runs 35, 47) | met |
| SLVT share | at most 25% | lane 16.6%, zsc_eq 14.3% (run 47), top 9.2% (run 60, own layout check) | met |
| Channels | at most 12 um | 11.232 and 10.368 um vertical, 11.232 um horizontal (specification 7.1) | met |
| Top global route | no overflow | CUGR 84 after the tree (runs 45 and 48; 1,236 in run 39) | open |
| Idle power | at most 15% of workload | 3.7% (own check on the routed runs 35, 47 and 60: 1.75 mW idle against 47.6 mW) | met |
| Revision B and pin comparison | both revisions signed off | outline derived (specification 7.1); not built | open |

## Building

`make top-gds` builds the partitions and then the top from synthesis to GDS;
each stage restarts from the saved database of the one before and is redone
only when the content of its inputs changes. The partitions run at 4 threads
and the top at 8, pinned in their configurations, so that a run repeats
exactly. After its route and first and fourth ECO rounds, the top runs ECO
rounds five to nine of its own (flow/zsc_top/config.mk): a clock balance
from the extracted arrivals; drivers, the SL flavor, bypass and repeater
chains and hold repair at SS; hold at FF in func and in shift mode; and
hold at SS for the misses left there. The rounds that
made run 60 name cells of run 49's database, which the committed flow does
not build again; they stand in flow/zsc_top/rounds_run60.mk and run only
with `TOP_ROUNDS=run60` on run 49's fourth-round database (ECO rounds of
commits a7af1dc and ac78bc7; runs/runs.rst sections 3.16 and 3.17). The
closing round's swaps and scan-input list that made run 77 name cells of
run 75's database (commit 24ecaeb's RTL);
they stand in flow/zsc_top/rounds_run77.mk and run only with
`TOP_ROUNDS=run77` on that database.

CI (`.ci/run`, from a clean clone with an empty HOME) runs `make ci`; it
does not run the ECO stages.

## Documents

| Document | Content |
|---|---|
| doc/spec.rst | Specification: arithmetic, rounds, microarchitecture, microcode, clocks, resets, budgets |
| doc/interface.rst | Ports, stream order, register map, partition buses |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| doc/integration.rst | Hand-off views, the constraints of each mode and their port budgets |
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
| `make -f flow/stages.mk LEVEL=zsc_top OUT=build/DIR TOP_ROUNDS=run60 eco10 -o eco4` | The top's rounds five to ten as made for run 60, on run 49's fourth-round database placed in build/DIR |
| `make own`, `make own-bad` | The project's own checks, and their bad cases, each of which must fail |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, parasitics and SDC of every level in build/handoff |
