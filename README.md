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
the north edge) and the routed top (run 60: four lanes and zsc_eq as hard
blocks, the top region between the lower lanes, port stages in the
margins, the west margin 24 um wide).

## Status

The design is **not signed off** as a whole. Both partitions are signed
off: zsc_lane's run 35 and zsc_eq's run 47 each passed a whole
`signoff run` (SIGNOFF PASS, 27 checks each, figures in runs/signoff.csv),
and the top's run 60 was built and judged on their views. Neither rebuilds
exactly with the committed flow. From a clean checkout (runs 62 to 64,
runs/runs.rst section 3.18), the lane's flow repeats run 35's databases
byte for byte up to the detailed route and then differs in its first ECO
round (256 cells changed against 267); that lane, run 62, passed a whole
`signoff run` from the clean checkout (SIGNOFF PASS, 27 checks, setup
+1.6 ps at SS and hold +1.3 ps at FF, both thin). zsc_eq's flow repeats run
47's floorplan, scan and grid but not its placement, which an earlier
placement script made, so the committed flow builds a new zsc_eq (run 63),
whose first ECO round needed a wider legalization window (commit 12ee2b0);
at commit 67b9d14 it was built to its GDS and views and passed a whole
`signoff run` from the clean checkout (SIGNOFF PASS, 27 checks, setup
+0.6 ps at SS and hold +1.1 ps at FF, thinner than run 47's), and the
lane's flow at that commit gave run 62's databases, GDS and views byte for
byte (runs/runs.rst section 3.19). zsc_eq's fourth round, run
again from run 40's second trim with the scripts of commit 791e5c7 (run
58), gives run 47's database byte for byte.

The top is not signed off. Its latest layout, run 60 (run 49's routed
database with six more ECO rounds), had a whole sign-off run that ended
**SIGNOFF OPEN** with 27 checks passed and none failed. Setup and hold at
every corner in both modes, the port skew, slew and capacitance, routing,
LVS and DRC pass; IR stays open on its pending row, where sign-off's figure
(5.01% on VSS against the top's 1.5% share) comes from a check that puts
each partition's whole current at one node (a 'tool:' row) and the
project's own solve, which spreads it over the partitions' vias and
stands in, also fails (2.30% on VSS, 2.12% on VDD). That run also held
the round-cycle goal open against a bound of 16,000 cycles; the
specification's bound for LANE_MULTS = 1 is 32,000 cycles, which its
27,359 cycles meet, and the run has not been repeated against it. The margins are thin: setup +6.3 ps at SS, hold +2.6 ps
at FF, the port skew 45.1 ps at FF against 45.45 ps and the worst slew
0.318 ns against 0.32 ns. The project's own flat timing across the levels
(with the parasitics read before the SDC since commit d5e61f4, as
sign-off's sessions do) reads setup +8.5 ps at SS and hold -2.0 ps at FF
on 31 of u_tr/u_in's capture registers, which sign-off reads at +9.3 ps or
more: the register from which the port budgets count is the one nearest
the mean clock arrival, and the flat view's mean takes in the partitions'
registers. The flat clock skew (299.2 ps) and insertion (625.4 ps) miss
their 100 and 595 ps (signoff/pending, flat_timing).

How the top got there (runs/runs.rst, sections 3.16 and 3.17):

- Repeater chains (flow/scripts/eco_chains.tcl, chain_plan.py): each long
  connection on a slow or failing net gets repeaters along a path that
  keeps to the standard-cell rows, around the partitions (every 60 um in
  the fifth round, every 25 um for the last slew pins in the ninth and
  tenth). Bypass chains (eco_bypass.tcl) pass the runs of buffers that
  earlier repairs had grown on failing paths. Setup at SS went from
  -488.9 ps on 465 endpoints (run 49) to -77.1 ps on 4 (run 54).
- Clock cells on the routed trunk (eco_clock.tcl) bring the levels' mean
  arrivals within 37 ps of each other (run 49: 93 ps); clock repeaters
  serve registers far from their leaf buffers.
- Hold rounds at FF alone with their setup guard from a session at SS
  (setup_table.tcl), and delay buffers at the hold misses that sign-off
  lists and the flow's sessions, which read port budgets up to 30 ps apart
  from sign-off, do not show (the AHB-Lite inputs, run 55).
- The shorts at u_eq's west edge (runs 52 to 56, LVS in run 54): the nets
  between u_lane0's east pins and u_eq's west pins, whose pins lie 40 to
  138 um apart in y, had run up M7 over u_eq's edge, from where no legal
  way down was left. M7 strips inside u_eq's and u_lane0's edges (run 57)
  and a keep-out of M3, M5 and M7 in the 0.6 um beside u_eq's west edge,
  with new global routes for the 140 nets that ran there (run 59), left
  the router with no violation and LVS clean.
- The last setup and port skew misses (run 59): the SL flavor on 538
  buffers of the reset and stream-input paths, a BUFx2 for the HB4xp67
  delay cell that sout_ready's two paths shared, a BUFx12f on the reset
  tree, and the delay cells ahead of u_sin's capture registers and
  u_sout's select_q bypassed (eco_swaps.tcl, eco_clock.tcl). Each change
  was tried first in timing sessions on sign-off's database, parasitics
  and Liberty files of run 55.
- Two rounds ran with their script edited under them (runs 53 and 57), and
  OpenROAD, which reads its script as it goes, stopped after writing the
  round's database. Run 53's stage has no record; run 57's round, run again
  with the committed scripts, wrote the same database byte for byte.

RTL freeze is **declared at commit fead92d**, and the one change since is
the AHB-Lite slave's (commit 3f7b77e): a fabric reset that cut an access
let the idle bus of a master in reset be decoded as a register or
microcode write, which bench run fabric_reset_cut shows. The partitions'
RTL is unchanged. Every top layout listed here (runs 39 to 71, the
hand-off's run 60 among them) was built on the RTL before that change, so
none of them holds the mended slave; the top must be laid out again with
it. A later RTL change needs a reason from a report, a review or a failing
test. The top's outline changed with its west margin (specification
section 7.1, both revisions).

| Level | Layout | Sign-off run | Failing or open |
|---|---|---|---|
| zsc_lane | run 35: routed, two ECO rounds, trim, GDS | whole: **PASS**, 27 checks | none; setup +5.1 ps at SS and hold +0.8 ps at FF are thin |
| zsc_eq | run 47: routed, four ECO rounds, two trims, GDS | whole: **PASS**, 27 checks | none; setup +3.7 ps at SS and output hold +1.4 ps at FF are thin |
| zsc_top | run 60: run 49 with ECO rounds five to ten, GDS, on the RTL before commit 3f7b77e | whole: **OPEN**, 27 pass | the AHB-Lite slave's fabric-reset fault is not mended in it; IR 5.01% by sign-off (tool: lumped partition currents) and 2.30% by the own solve against 1.5%; setup +6.3 ps at SS, hold +2.6 ps at FF, port skew 45.1 ps at FF (bound 45.45 ps) and slew 0.318 ns (bound 0.32 ns) are thin |
| zsc_top, from the configuration | run 69: clean checkout, run 66's stages to the fourth ECO round, then the configuration's rounds five to seven (commit 0a55ab5), GDS | whole (top-signoff): **FAIL**, 24 pass | setup -33.2 ps and hold -1.4 ps at SS (func), hold -30.5 ps at FF (shift, a scan input), 9 slew pins up to 0.395 ns; clocks, LVS, routing, DRC pass (signoff/pending, top_rebuild); run 70 with rounds six to eight of commit 1017709: -25.4 ps and -11.3 ps at SS by make routed-timing, no sign-off run; not the hand-off |

The targets of the hand-off sheet are listed below against what has been
measured. Sign-off figures come from runs 35 (not rebuilt exactly by the
committed flow; its rebuild, run 51, passes too), 47 (commit 6cc2415) and 60 (ECO
rounds of commits a7af1dc and ac78bc7), each a whole run; the others are
the flow's own or the project's own checks, as marked, on the same runs.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS | 909 ps, no negative slack | lane +5.1 ps (run 35), zsc_eq +3.7 ps (run 47), top +6.3 ps (run 60; +14.6 ps in shift mode) | met |
| Hold at SS, TT, FF | no negative slack | lane met (+0.8 ps at FF); zsc_eq met (+1.4 ps at FF); top +18.7, +10.8 and +2.6 ps (run 60) | met |
| Testbench | every run passes | 12 of 12 on the current RTL (commit 3f7b77e) | met |
| Coverage | 90% lines and branches | 99.87% lines, 98.96% branches, no exclusion (commit 3f7b77e) | met |
| Mutants | 26 of 30, 14 of 20 in control | top 29/30 and 20/20; both partitions pass | met; the top's survivor (scan_en at a root gate's test enable) is listed in runs/runs.rst |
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

Run 47 was built with the flow of commit 6cc2415, run 49 with the ECO
stage of commit c454030 on run 48 (run 45's route), runs 52 to 54 with the
rounds of commits e08e84e and fd44481 on run 49's database, and runs 57,
59 and 60 with the rounds of commits a7af1dc and ac78bc7 on run 54's
seventh-round database. The rounds' delay cells of runs 53 and 54 carry the
fifth round's name prefix (eco5_clkpad), which the committed script now
sets from the round. Run 61 ran the fifth and sixth rounds again from run
49's database with the committed scripts: the fifth round's database is
run 52's byte for byte, and the sixth's is run 53's but for the names of
its eight delay cells (eco6_clkpad in place of eco5_clkpad, 118 bytes);
the seventh round has not been run again, so the seventh-round database
that runs 57 to 60 start from does not rebuild exactly. Runs 59's and 60's rounds
ran with earlier texts of the ECO scripts' comments (commits 47340f2 and
fc20b6f change comments and a guard that these runs did not reach); run
59's round, run again with the scripts of commit bed1efb, wrote the same
database byte for byte, and run 60's was not run again. Commit e8f26a3
builds the ninth and tenth rounds' recipes from one template; the ninth
round's command is unchanged, and the tenth's stage hashes more of its
settings, so it is redone by `make`.

Rounds five to ten name zone taps, registers and cells of run 49's
database, and the committed flow does not build that database again (run
45 ran parts of its flow with settings given on the command line), so
their settings now stand in flow/zsc_top/rounds_run60.mk, which the top's
configuration reads only with `TOP_ROUNDS=run60` (to run them on run 49's
fourth-round database, as run 61 did). Without it the top's flow runs
rounds of its own (below), on the grid of pdn_top.tcl as changed after run 60
(M8 and M9 straps every 10.8 um, and M7 pairs with row stacks at the west
margin's east end and beside the store; runs/runs.rst section 3.18). Run 64 is the first such top, on the views of runs 35 and 47:
after its fourth round the flow reads setup -93.4 ps at SS and hold
-35.4 ps at FF, and the own IR solve on it reads 1.29% on VDD and 1.33% on
VSS against 1.5% (run 60: 2.12% and 2.30%). Run 60's rounds five to eight
on run 64's database (run 65) did not close it: on extracted parasitics
setup at SS went from -228.5 to -349.4 ps in the fifth round, and the
eighth left hold at -4.7 ps at FF and 21 router markers; the rounds chosen
from run 49's paths did not carry over to this placement. Timed in func
mode (`make routed-timing`, scripts/routed_timing.tcl), the worst paths of
these tops run between zones of the clock plan that drifted apart after
routing (zone taps' means 507.8 to 609.0 ps at SS on run 64), and through
nets that detour at one crowded spot west of the microcode store
(scripts/route_detours.py). ECO_CLOCK_BALANCE_PS (eco_clock.tcl, commit
16020b1) makes a round size its clock delay from the extracted arrivals;
on run 64's database (run 67) a fifth round with it and a sixth of the
configuration's kind took setup at SS in func mode from -228.5 ps (TNS
-38.7 ns) to -157.1 ps (TNS -15.5 ns) and left hold at -30.0 ps at FF, and
on run 66's (run 68) the fifth round alone took it from -280.9 ps (TNS
-21.0 ns) to -99.2 ps (TNS -1.0 ns), with hold -20.9 ps at FF (runs/runs.rst
section 3.20). The configuration now runs rounds five to eight after the
fourth (flow/zsc_top/config.mk; runs/runs.rst section 3.21): the clock
balance with chains at the slew and capacitance misses and the u_eq edge
strips and keep-out; the SL flavor, drivers, bypass chains and hold at SS;
hold at FF in func mode; hold at FF in shift mode. From the sixth round on
the rounds read the SDC again after the extracted parasitics, so that the
port budgets count from the register that sign-off picks. Run 69 (rounds
five to seven of commit 0a55ab5, before that change) ended SIGNOFF FAIL
with 24 checks passed (clocks, LVS, routing and DRC among them) and
slack, electrical and record failed; run 70 (run 69's fifth round with
rounds six to eight of commit 1017709) reads setup -25.4 ps and hold
-11.3 ps at SS in func mode by make routed-timing and had no sign-off
run. Neither is closed. CI (`.ci/run`
from a clean clone with an empty HOME) passed on commit 6791ac4 in 15
minutes; CI does not run the ECO stages.

`make handoff`'s assembly was run on the builds of runs 35, 47 and 60 (24
files in build/handoff: GDS, netlist, parasitics, LEF, Liberty at SS, TT
and FF, and SDC of each level), the top's LEF and Liberty written by the
abstract stage on run 60, one corner per session; it has not been run
end to end from a clean checkout. `make signoff`'s partition chains (`make
lane-gds lane-abstract lane-signoff` and the same for zsc_eq) were run from
a clean checkout side by side (runs 62 and 63): both ended with SIGNOFF
PASS (zsc_eq's at commit 67b9d14). From that checkout `make top-gds` then
built the top from its floorplan to its GDS on runs 62's and 63's views
(run 66, commit 67b9d14), and `make -o lane-signoff -o eq-signoff signoff`
at commit 4a389c2 (no stage input changed, so make skipped every stage)
ran the top's whole sign-off and the own checks, with the partitions'
sign-off runs of the same checkout taken as they stood. The top's run
ended **SIGNOFF FAIL** (21 checks passed; slack, clocks, electrical, lvs,
routing and record failed: setup -280.9 ps at SS, hold -20.9 ps at FF,
port skew 55.7 ps, 203 slew pins, shorts along u_eq's west edge; ir and
goals open), and make stopped before the own checks (runs/runs.rst
section 3.20). `make signoff` now runs the own checks after a failed
sign-off run too and then fails; that recipe has not been run whole (run
69's sign-off and `make own` were run one after the other, and `make own`
stopped at own-flat, so own-layout, own-ir, own-scan-enable and own-power
did not run on run 69).
`make handoff` has not been run end to end from a clean checkout.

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
| `make -f flow/stages.mk LEVEL=zsc_top OUT=build/DIR TOP_ROUNDS=run60 eco10 -o eco4` | The top's rounds five to ten as made for run 60, on run 49's fourth-round database placed in build/DIR |
| `make own`, `make own-bad` | The project's own checks, and their bad cases, each of which must fail |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, parasitics and SDC of every level in build/handoff |
