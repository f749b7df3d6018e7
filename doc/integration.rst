.. ===========================================================================
.. integration.rst : hand-off views and their timing constraints
.. ===========================================================================

=============================
Knot-ZSC integration notes
=============================

1 Hand-off views
================

The engine is handed off as three hardened levels: zsc_lane (placed four
times), zsc_eq and zsc_top, which holds the other two as blocks. ``make
handoff`` builds every level to its GDS and views and collects them in
build/handoff/LEVEL/, with the files in the following table.

======================== ===================================================
File                     Content
======================== ===================================================
final.gds                layout
LEVEL.lef                abstract
LEVEL_ss.lib             timing model at SS (also _tt.lib and _ff.lib)
final.v                  routed netlist
final.spef               parasitics of the routed layout
LEVEL_func.sdc           constraints of the functional mode
LEVEL_shift.sdc          constraints of scan shift
======================== ===================================================

2 Constraints
=============

2.1 Modes
---------

Each level has one constraints source, constraints/LEVEL.sdc, for the flow
and both sign-off modes. It is not handed off, because it sources the
sign-off command's own Tcl procedure at_mean_arrival, which an outside
timer does not have, and because without SIGNOFF_MODE it times the flow's
mode, in which the test controls are free and their paths get ten core
periods. The handed-off
files are written from the level's final database and parasitics, one for
each mode (scripts/handoff_sdc.tcl). They hold only standard SDC commands,
and each is read alone.

The clocks and the case analysis of each file are listed in the following
table.

============================ ============ ============ ===========================
File                         core_clk     fabric_clk   Case analysis
============================ ============ ============ ===========================
zsc_lane_func, zsc_eq_func   909 ps       none         scan_en = 0
zsc_lane_shift, zsc_eq_shift 10,000 ps    none         scan_en = 1
zsc_top_func                 909 ps       2,000 ps     scan_en = 0, test_mode = 0
zsc_top_shift                10,000 ps    10,000 ps    scan_en = 1, test_mode = 1
============================ ============ ============ ===========================

Every file also sets propagated clocks, 27 ps of setup and 8 ps of hold
uncertainty on every clock, derates of 0.95 and 1.05 on cells and nets and
of 0.90 and 1.10 on the SRAM macros (which have a typical view only),
BUFx2_ASAP7_75t_R as the driver of every input and 10 fF on every output.

2.2 Exceptions
--------------

The partitions' files hold no exception. The top's files hold those in the
following table.

================ ====== ================================================== ===============================
Paths            Mode   Constraint                                         Reason
================ ====== ================================================== ===============================
clock crossings  both   set_max_delay 909 -ignore_clock_latency between    core_clk and fabric_clk are
                        core_clk and fabric_clk each way, and              asynchronous, and every
                        set_false_path -hold                               crossing is a synchronized
                                                                           handshake or data held stable
resets           both   set_max_delay 909 -ignore_clock_latency from       asserted without a clock and
                        core_rst_n and fabric_rst_n, and                   released through synchronizers
                        set_false_path -hold
scan inputs      func   set_false_path -to the SI pin of every scan flop   SI is sampled only in shift
================ ====== ================================================== ===============================

3 Port budgets
==============

A port delay counts from the clock arrival at one register of the level,
the one whose arrival is nearest the mean arrival of all the clock's
registers (macros and clock gates aside). Every set_input_delay and
set_output_delay names that register's clock pin with -reference_pin, so
the timer adds its propagated latency to the delay at every corner. The
register is picked at SS for each mode, as sign-off's session at SS picks
it. The values are derived in the specification, section 6, and stand in
the files as listed in the following table.

=========== ============================= ============== ============ ==========
Level       Ports                         Max            Min          Clock
=========== ============================= ============== ============ ==========
partitions  every input and output but    80% of the     36 ps in,    core_clk
            core_clk and scan_en          period         -36 ps out
partitions  scan_en                       0              0            core_clk
zsc_top     ``sin_``, ``sout_``           410 ps         0            core_clk
zsc_top     ``tr_``                       500 ps         0            core_clk
zsc_top     ``ahb_``                      800 ps         0            fabric_clk
zsc_top     scan_in, scan_out 0 to 20     25% of the     0            core_clk
                                          period
zsc_top     scan_in, scan_out 21          25% of the     0            fabric_clk
                                          period
zsc_top     scan_en, test_mode            0              0            core_clk
=========== ============================= ============== ============ ==========

4 Reading the files
===================

A timer reads, for one corner, the standard-cell Liberty first, then the
SRAM Liberty (fakeram_256x128, and for the top also fakeram7_64x256 and the
partitions' LEVEL_ss.lib of the same corner), final.v, final.spef and one
mode's SDC. Nothing else needs to be set. The files give times in ps and
capacitance in fF, and their set_units line makes the timer warn when the
first Liberty read has other units. The timer must support -reference_pin
on port delays. The kit has no Liberty for its tap, fill and decap cells,
so the timer makes black boxes of them (warnings on reading final.v). They
have no signal pins.

The partitions' files serve a timer that reads a partition alone or as a
block of the top. In a flat analysis of the whole engine only the top's
files apply.

5 Check of the files
====================

Each file is read in a fresh OpenSTA session with only the Liberty of one
corner, the netlist, the parasitics and that file, with no project script.
report_checks then runs with no warning about an unknown command or an
unmatched object, and the slack at SS equals that of the project's own
session on the same database (``make routed-timing``). The runs of this
check are recorded in the run records (Knot-ZSC runs,
section 3.22).

6 Limits
========

The reference register of the port budgets is the one that sign-off picks
at SS. Sign-off's session at FF picks the register nearest the mean at FF.
On the lane's final database at FF, the port slacks read with the handed-off
files differ from those read with files picked at FF by up to 0.6 ps in
func mode and 3.2 ps in shift mode (output hold +13.4 ps against +10.7 ps).

In shift mode the kit's clock-gate Liberty gives the arc through an enabled
gate for the falling clock edge only. With SE held at 1 by case analysis,
OpenSTA disables the gate's unconditional arc, so no register behind a
clock gate has a rising clock in shift mode. On the partitions' final
databases this leaves 5,181 of the lane's 5,835 register clock pins without
one and 3,783 of zsc_eq's 5,617, and check_setup lists 5,933 and 4,919
unconstrained endpoints. The project's own session shows the same
endpoints, so with OpenSTA the shift files time only the paths between the
ungated registers and the ports; sign-off times the gated registers too.
