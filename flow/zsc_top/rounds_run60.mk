# =============================================================================
# rounds_run60.mk : the top's ECO rounds five to ten, as made for run 49
# =============================================================================

# These rounds were made for run 49's database and its descendants (runs 52
# to 60); their lists name zone taps, registers and cells of that database.
# The committed flow does not build run 49's route again (run 45 ran parts
# of its flow with other settings on the command line, runs/runs.rst section
# 3.14), so config.mk reads this file only with TOP_ROUNDS=run60 on the
# command line, to run the rounds on run 49's fourth-round database, e.g.
#   make -f flow/stages.mk LEVEL=zsc_top OUT=build/DIR TOP_ROUNDS=run60 eco10 -o eco4
# with run 49's 8_eco4.odb in build/DIR.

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
