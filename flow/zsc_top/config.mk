# =============================================================================
# config.mk : zsc_top synthesis and implementation settings
# =============================================================================

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = zsc_top
export DESIGN_NICKNAME  = zsc_top

RTL = $(PROJECT_ROOT)/rtl
export VERILOG_FILES   ?= $(RTL)/zsc_pkg.sv \
                          $(RTL)/zsc_eq_pkg.sv \
                          $(RTL)/zsc_m31_add.sv \
                          $(RTL)/zsc_m31_mul.sv \
                          $(RTL)/zsc_qm31_addsub.sv \
                          $(RTL)/zsc_qm31_mul.sv \
                          $(RTL)/zsc_bank.sv \
                          $(sort $(wildcard $(RTL)/zsc_lane*.sv)) \
                          $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL)/zsc_eq*.sv))) \
                          $(RTL)/zsc_sync.sv \
                          $(RTL)/zsc_clock_gate.sv \
                          $(RTL)/zsc_ucode_ram.sv \
                          $(RTL)/zsc_port_rx.sv \
                          $(RTL)/zsc_port_tx.sv \
                          $(sort $(wildcard $(RTL)/zsc_top*.sv))
export SDC_FILE        ?= $(PROJECT_ROOT)/constraints/zsc_top.sdc

# The partitions are hardened, so synthesis keeps them as black boxes and the
# stages read their own abstracts. The bank view is read only so that the
# front end knows the macro inside the black boxes.
export SYNTH_BLACKBOXES = zsc_lane zsc_eq
export ADDITIONAL_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                          $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export PARTITION_LEFS   = $(PROJECT_ROOT)/build/zsc_lane/zsc_lane.lef \
                          $(PROJECT_ROOT)/build/zsc_eq/zsc_eq.lef
export PARTITION_LIBS   = $(PROJECT_ROOT)/build/zsc_lane/zsc_lane_ss.lib \
                          $(PROJECT_ROOT)/build/zsc_eq/zsc_eq_ss.lib
export PARTITION_GDS    = $(PROJECT_ROOT)/build/zsc_lane/final.gds \
                          $(PROJECT_ROOT)/build/zsc_eq/final.gds

include $(PROJECT_ROOT)/flow/common.mk

# The top waits for both partitions and routes last, so it takes 8 threads.
export NUM_CORES        = 8

# The stream, transcript and AHB-Lite inputs have a minimum delay of 0 from
# the mean arrival, and the tree's OCV at about 500 ps of insertion asks for
# some 60 ps of hold delay on each at SS. With buffers alone the first tree
# took 10,048 of them and stopped with RSZ-0060, so hold repair may also use
# the HB delay cells, which every other step leaves alone.
export HOLD_CELLS       = */HB*xp67_ASAP7*

# The port stages' clock gates stand at the margins' gate taps, some 160 ps
# ahead of the mean arrival, where ICGx1 took 66 ps of setup and up to 100 ps
# from CLK to GCLK at SS (tr_out_ready to its gates' enables was 110 ps short
# on the first tree). The top's gates are therefore SLVT and twice as strong,
# as its root gates are.
export CLOCK_GATE_CELL  = ICGx2_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Margins are west, south, north and east. The east margin holds the tr_
# boundary registers. It is 41 um so that Revision B, 38.93 um narrower,
# still leaves 5.6 um east of u_lane1 with its channels at 9.5 and 8.6 um
# (specification section 7.1). The west margin is 24 um, because the sout_
# stage filled a 12 um margin and its input wires detoured around u_lane2
# (run 39: 1,233 CUGR overflow; run 45: 84).
export FLOORPLAN_SCRIPT = flow/scripts/floorplan_top.tcl
export PDN_SCRIPT       = flow/scripts/pdn_top.tcl
export CHANNEL_WIDTH    = 12
export DIE_MARGINS      = 24 16 16 41
export PIN_RULES        = sout_data:west:halves sout_*:west sin_data:west:halves sin_*:west \
                          tr_in_data:east:halves tr_out_data:east:halves tr_*:east \
                          ahb_h[a-q]*:north ahb_hreadyout:north \
                          fabric_rst_n:north ahb_hresp:north ahb_*:north fabric_*:north *:south

# Port stages and the AHB-Lite slave stand in the margins beside their pins,
# so their modules stay whole through synthesis and every cell keeps the
# instance name that FENCES matches.
export SYNTH_KEEP_MODULES = zsc_port_rx zsc_port_tx zsc_top_ahb
export FENCES           = sin:west_north:^u_sin[/.]u_port[/.] sout:west_south:^u_sout[/.]u_port[/.] \
                          tr_in:east_south:^u_tr[/.]u_in[/.] tr_out:east_north:^u_tr[/.]u_out[/.] ahb:north:^u_ahb[/.]

# -----------------------------------------------------------------------------
# Scan and placement
# -----------------------------------------------------------------------------

export SCAN_CHAINS       = core_clk:20 fabric_clk:21
export SCAN_ORDER        = clock_net
export SCAN_TAIL_EXCLUDE = *u_sync*
export PLACE_DENSITY     = 0.60
export TOP_ROUTING_LAYER = M7

# Above the partitions the top has only M7. FastRoute's layer assignment then
# put long vertical runs over the partitions on M3 at zero capacity (97,379
# overflow, run 12), where CUGR's three-dimensional routing keeps them on M7.
export GLOBAL_ROUTE_ARGS = -use_cugr

# The channels hold only repeaters, so M4 to M7 keep all their tracks, while
# M2 and M3 keep room for pin access in the top region. With 0.25 on every
# layer CUGR left 21,904 overflow, with 0.7 and 0.5 on M2 and M3 2,549 (run
# 24). On the resized partitions with one eqv copy for each lane (run 29's
# placement), 0.6 and 0.3 with 0.1 above left 283, with nothing above 86,
# and 0.65 and 0.35 with nothing above 51, all at the west junction of the
# vertical and horizontal channels.
export GRT_LAYER_ADJUSTMENTS = M2:0.65 M3:0.35 M4-M7:0

# The tree builder balanced the root gates against the partitions' own
# insertion from their Liberty views with more than 40 delay buffers in a
# chain (setup -9.3 ns after the tree), so the top's tree is built without
# insertion-delay balancing.
export CTS_ARGS         = -no_insertion_delay

# Planned trunk (clock_plan.tcl). The root gates stand at the hub, chains run
# along the channels to each partition's clock pin and to the margins, and
# the tree builder grows trees below the zone taps only. The trunk and the
# top's trees are SLVT, because the 406 um from core_clk to the north lanes'
# pins leaves the lanes' registers near the 595 ps insertion limit. A
# partition's insertion is the mean arrival at its registers behind its pin
# at SS (runs 18 and 19).
#
# Over 110 um steps the routed trunk to the west margin took 53 to 87 ps a
# stage and the one to the east margin 21 to 64 ps (run 37), so the balance
# made at placement left the west margin's registers 65 ps after the mean
# and the east margin's 41 ps before it. Steps of 60 um cut each stage's
# wire delay about fourfold and that error with it.
export CLOCK_HUB          = centre,60
export CLOCK_ROUTES       = lane0_clk:centre,channel:west,channel:west,upper \
                            lane1_clk:centre,channel:east,channel:east,upper \
                            lane2_clk:centre,lower:west,lower lane3_clk:centre,lower:east,lower \
                            eq_clk:centre,channel west:centre,channel:west_margin,channel \
                            east:centre,channel:east_margin,channel centre ungated
export CLOCK_ZONE_WEST    = 0,100
export CLOCK_ZONE_CENTRE  = 100,500
export CLOCK_ZONE_EAST    = 500,700
export CLOCK_SPLIT_Y      = channel
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP   = 60
export CLOCK_ROOT_GATE    = ICGx2_ASAP7_75t_SL
export CLOCK_DELAY_CELL   = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_PS     = 30
export CLOCK_INSERTION_ZSC_LANE = 310
export CLOCK_INSERTION_ZSC_EQ   = 315
export CTS_ROOT_BUFFER    = BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS        = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# Run 37's detailed route stood at 121 violations from its eighth to its
# twelfth iteration, each of which took under half a minute, so the top's route
# runs 30. The ECO stage then repairs slew, setup and hold on the routed
# wires and routes only the nets that it touches, because a full route of
# the top takes 40 minutes and moves every path.
export DRT_END_ITER     = 30
export ECO_REPAIR       = 1
export ECO_REROUTE      = nearby
export GRT_ITERATIONS    = 2

# A fourth round on the first one's database (eco_drive.tcl, then
# eco_targets.tcl). Run 48's worst setup paths crossed a partition on wires
# that the first round had given to BUFx2 cells (446 and 563 ps a stage at
# SS), so each weak buffer whose net carries a pin over 150 ps of slew on a
# failing path, or over the 290 ps target on any path, takes BUFx16f.
export ECO_TARGETS       = 1
export ECO_DRIVE_SLEW_PS = 150
export ECO_TARGET_HOLD_PS        = 4
export ECO_TARGET_SETUP_GUARD_PS = 25

# Rounds five to eight, unless TOP_ROUNDS names another set. Runs 64 and 66
# (this configuration up to the fourth round) missed setup at SS in func mode by 228.5 and 280.9 ps: after
# routing, the zone taps' mean arrivals spread over 101 ps (507.8 to
# 609.0 ps at SS on run 64), and cross-zone paths lost about a tenth of
# their long unshared clock path to the SDC's derates (runs.rst, section
# 3.20). Run 66's sign-off also read 203 pins over the slew limit and 26
# over the capacitance limit, and LVS and routing shorts on nets routed
# down into u_eq's west edge.
#
# The fifth round (eco_clock.tcl, eco_chains.tcl) sizes the clock delay
# ahead of each zone tap and partition trunk from the extracted arrivals,
# in steps of 25 ps, to the latest branch (ECO_CLOCK_BALANCE_PS), gives a
# clock repeater to registers over 60 um from their leaf buffer, and puts
# repeater chains every 60 um on the nets of the slew and capacitance
# misses, and on no others (the slew and setup thresholds are out of
# reach). Its new routes keep M7 off an 18-track strip along u_eq's west
# edge and u_lane0's east edge, and M3, M5 and M7 off the 0.6 um beside
# u_eq's west edge, and the nets that ran there get a new global route
# (the settings of run 60's eighth and ninth rounds, which are the edges'
# and not that run's). On run 66's fourth round, the balance and chains
# alone (run 68, 6 threads) left setup at -99.2 ps at SS in func mode
# (TNS -1.0 ns, 53 endpoints, most in the port stages, the worst behind the
# reset register top_reset_n), and hold at -5.6 ps at SS and -20.9 ps at
# FF (75 endpoints, 48 of them AHB-Lite input registers).
ifeq ($(filter-out run77,$(TOP_ROUNDS)),)
export ECO_CHAINS           = 1
export ECO_CLOCK_BALANCE_PS = 25
export ECO_CLOCK_REPEAT_UM  = 60
export ECO_CHAIN_STEP_UM    = 60
export ECO_CHAIN_SLEW_PS    = 100000
export ECO_CHAIN_SETUP_PS   = -1000000
export ECO5_EDGE_BLOCKS     = u_eq:west:M7:1.152 u_lane0:east:M7:1.152:1.728
export ECO5_EDGE_KEEPOUT    = u_eq:west:M3,M5,M7:0.6
export ECO5_NEW_GUIDES      = 1

# The sixth round runs at SS alone (ECO6_CORNERS) and in func mode
# (ECO6_MODE), as sign-off times each corner and mode in a session of its
# own. It gives strong drivers to weak buffers on slow wires
# (eco_drive.tcl), the SL flavor to the buffers and inverters of every path
# under 10 ps of setup slack (ECO6_SL_SLACK_PS, eco_swaps.tcl; run 68's
# worst path, top_reset_n to u_sout's room_stall_q, ran through five
# L-flavor buffers that took 308 ps), a chain of its own to each run of
# buffers on a path still 20 ps short (ECO_BYPASS_SETUP_PS,
# eco_bypass.tcl), and delay buffers at the hold misses at SS
# (eco_targets.tcl). The seventh round runs at FF alone, in func mode too
# (ECO7_MODE), with its delay buffers' setup guard from a session at SS
# (setup_table.tcl): delay buffers at the hold misses at FF, with no lists.
# The eighth does the same in shift mode (ECO8_MODE, ECO8_TARGET_HOLD_PS),
# for the scan paths, which func mode does not time: run 69's sign-off
# read hold at FF in shift mode 30.5 ps short at u_sout/tag_q[2][10]/SI.
#
# Run 69's sixth round loaded SS, TT and FF together, in the SDC's flow
# mode, with the SDC read before the extracted parasitics, so that its
# port budgets counted from a register that sign-off's sessions do not
# pick (eco_clock.tcl now reads the SDC again from the sixth round on): it
# read hold misses at the stream and transcript inputs that sign-off does
# not, put 199 of its 200 delay buffers there, and left u_sin's and
# u_tr/u_in's capture registers up to 17.2 ps short of setup at SS. Its
# second sixth round (SS alone) left setup at -33.4 ps at SS in func mode,
# on paths into the port stages that its session read as met, with hold
# met at FF; its seventh round (FF alone) again put 196 of its 200 delay
# buffers at those inputs and left setup at -33.2 ps with TNS -1.9 ns
# (runs.rst, section 3.21).
export ECO_BALANCE         = 1
export ECO6_CORNERS        = SS
export ECO6_MODE           = func
export ECO6_SL_SLACK_PS    = 10
export ECO_BYPASS_SETUP_PS = -20
export ECO_LAST_ROUND      = 1
export ECO7_MODE           = func
export ECO_FIX_ROUND       = 1
export ECO8_MODE           = shift
export ECO8_TARGET_HOLD_PS = 4

# Run 70 (rounds six to eight above, make routed-timing on its final
# database) left setup 25.4 ps short at SS on sout_ready to u_sout's
# port_ready_q, through three delay cells of 337 ps with 60.0 ps of hold
# at FF; 9.7 ps short on u_tr's count to u_regs' soft_count, through AND5x2
# and AND4x2 of the R flavor; hold 11.3 ps short at SS on two of u_sout's
# data_q registers, which rounds seven and eight (FF alone) do not time;
# and 9 pins over the 320 ps slew limit, u_sin's load_data nets routed up
# to 204 um against 48 um of HPWL. The sixth round therefore also takes
# delay cells off the setup misses where hold at FF keeps 10 ps
# (ECO6_TRIM_SETUP_PS, ECO_TRIM_HOLD_PS, eco_trim.tcl), gives the SL flavor
# to every combinational kind on the paths under 10 ps (ECO6_SL_KINDS), and
# puts repeater chains on the nets over 290 ps of slew at SS, a repeater
# every 25 um (ECO6_CHAIN_SLEW_PS, as run 60's ninth round did). A ninth
# round at SS in func mode then gives the SL flavor to the paths still
# short and places delay buffers at the hold misses at SS (ECO9_...).
export ECO6_TRIM_SETUP_PS  = 0
# A first start with 15 ps took none of run 71's 51 candidates out: the
# fifth round's port_ready_q path would have kept 11.2 ps at FF.
export ECO_TRIM_HOLD_PS    = 10
export ECO6_SL_KINDS       = LOGIC
export ECO6_CHAIN_SLEW_PS  = 290
export ECO6_CHAIN_MIN_UM   = 30
export ECO6_CHAIN_STEP_UM  = 25
export ECO_FINAL_ROUND     = 1
export ECO9_MODE           = func
export ECO9_SL_SLACK_PS    = 0
export ECO9_SL_KINDS       = LOGIC
export ECO9_TARGET_HOLD_PS = 4

# Run 75's sign-off run on its routed top (crossings, slack, clocks and
# electrical) passed crossings and clocks (port skew 41.8 ps at SS) and read
# setup 86.2 ps short at SS in func mode on 15 endpoints: u_sin's
# load_data[46] to u_lane3 and u_lane2 through three BUFx16f that run from
# (236, 191) to (262, 213) um and back before ten repeaters 22 um apart
# (614 ps from u_sin/_1554_ to u_lane3), and top_reset_n to u_sout's and
# u_sin's port stages through ten buffers; hold 7.6 ps short at TT on 47
# AHB-Lite inputs (u_ahb's phase_addr, phase_size, request_write and
# request_wdata), 0.3 ps short at FF in shift mode at
# u_seq/ucode_instr[27]/SI, whose clock pin round six had moved; and 14
# pins over the 320 ps slew limit at SS, max_cap16951/A the worst at 423 ps
# on that load_data net. A session at FF read at least 113 ps of hold
# through each of those pins. A closing round at SS in func mode
# (eco_close.tcl) therefore gives each run of buffers on a path under 10 ps
# of setup slack a chain of its own (a repeater every ECO_CHAIN_STEP_UM),
# repeater chains to the nets over 280 ps of slew (a repeater every 40 um),
# two delay buffers to the failing AHB-Lite inputs, and one to the scan
# input. It moves no clock pin: port skew stands 3.6 ps inside its bound.
#
# Its first version (one delay buffer on the write data, no trim, no
# swap) left, by the same checks on its GDS: setup 9.8 ps short at SS at
# u_sout/u_port/select_q from sout_ready, through two HB4xp67 delay cells
# (214 ps) with 73.5 ps of hold at FF; hold 0.44 ps short at FF on 7 of
# the write data inputs; and one pin over the slew limit, 331 ps at
# eco4_slew_41723955/A, whose net the NOR2x1 u_sout/_13097_ drives 26 um,
# under the chains' 30 um minimum. So the round also takes delay cells off
# the setup misses where hold at FF keeps 10 ps (ECO11_TRIM_SETUP_PS,
# eco_trim.tcl), gives the write data two delay buffers, and gives that
# NOR2 the x2 drive of the SL flavor (ECO11_SWAPS). The trim keeps both of
# sout_ready's delay cells: the port's buffer also feeds an endpoint whose
# hold at FF would fall to -10.8 ps without one of them. The first of them
# takes the HB3 size instead (ECO11_SWAPS).
#
# The swaps and the scan input name cells of run 75's database, which
# commit 24ecaeb's RTL built. They stand in flow/zsc_top/rounds_run77.mk
# and are read only with TOP_ROUNDS=run77, so that the round runs its
# generic parts on any other database.
export ECO_CLOSE_ROUND        = 1
export ECO11_BYPASS_SETUP_PS  = 10
export ECO11_TRIM_SETUP_PS    = 0
export ECO11_CHAIN_SLEW_PS    = 280
export ECO11_CHAIN_MIN_UM     = 30
export ECO11_CHAIN_STEP_UM    = 40
export ECO11_TARGET_HOLD_PINS = u_ahb/phase_addr*/D:2 u_ahb/phase_size*/D:2 u_ahb/request_write*/D:2 \
                                u_ahb/request_wdata*/D:2
ifeq ($(TOP_ROUNDS),run77)
include $(PROJECT_ROOT)/flow/zsc_top/rounds_run77.mk
endif

# Rounds five to ten as made for run 49's database (flow/zsc_top/rounds_run60.mk)
# are read only with TOP_ROUNDS=run60, in place of the four rounds above.
else ifeq ($(TOP_ROUNDS),run60)
include $(PROJECT_ROOT)/flow/zsc_top/rounds_run60.mk
else
$(error TOP_ROUNDS is '$(TOP_ROUNDS)': only run60 and run77 are known)
endif
