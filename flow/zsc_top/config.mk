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

# A fifth round on the fourth one's database (eco_clock.tcl, then
# eco_chains.tcl). Run 49's fourth round had put its slew repeaters halfway
# along nets that cross a partition, and the legalizer moved them to the
# partition's edge, so the worst paths ran out to them and back (AHB-Lite to
# the microcode store -229 ps, u_sin's load data to u_lane2 -203 ps at SS).
# Each long net on a slow or failing path gets repeaters every 60 um along a
# path that keeps to the rows. u_tr/u_in's ungated registers, which capture
# the transcript inputs, were 63 ps ahead of the port registers' mean
# arrival at SS (port skew), and those inputs missed setup by 33 ps with 40
# ps of hold slack at FF: two more delay cells ahead of their zone tap add
# about 48 ps at SS and 24 ps at FF. u_tr/u_out/port_valid stood 122 um from
# its leaf buffer at 148 ps of clock slew at TT: such registers get a clock
# repeater halfway.
export ECO_CHAINS          = 1
export ECO_CLOCK_DELAYS    = clkplan_east_south_registers_tap:2
export ECO_CLOCK_REPEAT_UM = 60
export ECO_CHAIN_STEP_UM   = 60

# A sixth round on the fifth one's database (eco_clock.tcl, eco_drive.tcl,
# eco_bypass.tcl, then eco_targets.tcl for hold alone). Run 52's worst
# paths ran through runs of up to 24 buffers grown by earlier repairs
# (u_sin's load data to u_lane3 -312 ps, the reset register top_reset_n to
# the port stages -184 ps at SS): each such run on a failing path is passed
# by a chain of its own. u_lane2 and u_lane3 were clocked 60 to 70 ps ahead
# of the other partitions and the top's registers at SS, and u_lane1 30 ps
# (flat timing, run 49), while u_sin's load data into them missed setup:
# three more delay cells ahead of the last trunk buffer of u_lane2 and
# u_lane3, and two ahead of u_lane1's, add about 72 and 45 ps at SS.
export ECO_BALANCE         = 1
export ECO6_CLOCK_DELAYS   = clkplan_lane2_2:3 clkplan_lane3_2:3 clkplan_lane1_5:2

# A seventh round on the sixth one's database (eco_clock.tcl, then
# eco_targets.tcl for hold alone, at FF). Sign-off's run on run 52 read the
# stream inputs into u_sin's capture registers at -15.0 ps of setup at SS
# with +26.7 ps of hold at FF, the transcript inputs into u_tr/u_in's at
# -0.8 and +24.4 ps, and sout_ready into u_sout's select_q at -56.7 and
# +84.5 ps: one delay cell ahead of each capture register's clock (about
# 25 ps at SS and 12 ps at FF) and two ahead of select_q's. u_tr/u_out's
# select_q stood 64.3 ps ahead of the port registers' mean at SS (port
# skew, 2 registers over the 45.45 ps bound), under the east margin's north
# register tap: one more delay cell there. u_sout's output registers stood
# 48.3 ps after the mean at FF (59 over), under the west margin's south gate
# tap, whose one delay cell is taken out.
export ECO_LAST_ROUND        = 1
export ECO7_CLOCK_DELAYS     = clkplan_east_north_registers_tap:1
export ECO7_CLOCK_REMOVALS   = clkpad_west_south_gates_1_0
export ECO7_CLOCK_PIN_DELAYS = u_sin/u_port/capture_*:1 u_tr/u_in/capture_*:1 u_sout/u_port/select_q*:2

# An eighth round on the seventh one's database, at FF alone too. Run 54's
# whole sign-off run: LVS found eqv_data0[75] shorted to u_eq's inside, where
# the router had landed M7-to-M6 vias just inside u_eq's west edge (run 53:
# 8 such shorts); one BUFx2 ahead of the clock of fifteen of u_sin's capture
# registers added some 52 ps at SS, not 25, and put them 64.1 ps after the
# port registers' mean at every corner (258 over); the AHB-Lite inputs
# missed hold at FF by up to 19.8 ps (48 endpoints), which the flow's
# session, with its port budgets counted from another register, does not
# show. The round gives those delay cells BUFx4f_SL and places two delay
# buffers at each AHB-Lite input register. Obstructions on V5 and V6 over
# u_eq (run 55) left the shorts in place and added cut shorts against
# them: the leftover nets' global route ran them up M7 in the route cells
# that straddle u_eq's west edge, from which no legal way down to M6 is
# left. The round therefore blocks M7 along u_eq's west edge and u_lane0's
# east edge, 1.152 um (18 tracks) wide, where no net of run 49 ran, and
# gives the leftover nets a new global route.
export ECO_FIX_ROUND          = 1
export ECO8_EDGE_BLOCKS       = u_eq:west:M7:1.152 u_lane0:east:M7:1.152:1.728
export ECO8_NEW_GUIDES        = 1
export ECO8_CLOCK_PIN_RESIZE  = u_sin/u_port/capture_*:BUFx4f_ASAP7_75t_SL
export ECO8_TARGET_HOLD_PINS  = u_ahb/phase_addr*/D:2 u_ahb/phase_size*/D:2 u_ahb/phase_valid*/D:2 \
                                u_ahb/request_wdata*/D:2 u_ahb/request_write*/D:2

# A ninth round on the eighth one's database, at SS alone. Sign-off's run
# on run 55 (--only) and a timing session of its own view (runs.rst,
# section 3.17): setup at SS missed on the reset register top_reset_n to
# u_sin's remaining_q[2] and [4] (-77.1 and -62.7 ps, behind 24 buffers of
# the L and R flavors), on sout_ready into u_sout's port_ready_q (-47.5 ps)
# and select_q (-4.1 ps), both behind the delay cell hold23576 (HB4xp67,
# 130 ps at SS), and on the stream inputs into u_sin's capture registers
# (up to -10.1 ps); the capture registers stood up to 53.9 ps after the
# mean at FF and select_q 52.9 ps after it at SS (port skew, 45.45 ps
# bound); 13 pins at SS over the 320 ps slew bound, on 50 um connections
# whose routes wind through the crowded horizontal channel. In that session
# the SL flavor on those paths' buffers, a BUFx2 for hold23576, a BUFx12f
# for the reset path's eco4_slew_35924258 (13 loads) and the capture
# registers' and select_q's last delay cell bypassed left setup at SS at
# +5.5 ps or more on those endpoints, port skew at 41.5 ps (FF), 22.0 ps
# (TT) and 28.9 ps (SS), and hold at FF at +28.4 ps or more on them. The
# eighth round's M7 strips took the nets between u_lane0 and u_eq off u_eq
# in run 57, but five of them then ran up the channel's last route cells
# beside u_eq's west pins and left 15 spacing violations against its
# obstruction: the ninth round keeps M3, M5 and M7 out of the 0.6 um beside
# that edge (one route cell), where u_eq's pins on M4 and M6 are reached
# from the west, and routes every net whose guides ran there again, along
# new guides.
export ECO_FINAL_ROUND        = 1
export ECO9_EDGE_KEEPOUT      = u_eq:west:M3,M5,M7:0.6
export ECO9_NEW_GUIDES        = 1
export ECO9_CLOCK_PIN_BYPASS  = u_sin/u_port/capture_* u_sout/u_port/select_q*
export ECO9_SL_PATHS          = u_sin/u_port/remaining_q*/D:BUF,INV u_sin/u_port/capture_data_q*/D:BUF \
                                u_sin/u_port/capture_valid_q*/D:BUF
export ECO9_SWAPS             = hold23576:BUFx2_ASAP7_75t_R eco4_slew_35924258:BUFx12f_ASAP7_75t_SL
export ECO9_CHAIN_SLEW_PS     = 290
export ECO9_CHAIN_MIN_UM      = 30
export ECO9_CHAIN_STEP_UM     = 25

# A tenth round on the ninth one's database, at SS alone. Sign-off's run on
# run 59 (--only): setup and hold met at every corner in both modes, port
# skew met, no router violation and LVS clean, and one slew pin left,
# u_regs/wire17413/A at 0.338 ns at SS, at the end of a 161 um connection
# that the ninth round routed again after its chains were placed. The round
# chains the nets that its session reads over 280 ps of slew every 25 um.
export ECO_SLEW_ROUND         = 1
export ECO10_CHAIN_SLEW_PS    = 280
export ECO10_CHAIN_MIN_UM     = 30
export ECO10_CHAIN_STEP_UM    = 25
