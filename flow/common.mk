# =============================================================================
# common.mk : flow settings shared by every level
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_SCRIPT            = $(PROJECT_ROOT)/flow/scripts/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 909

# The stock adder map (FAx1, HAxp5) and the internal ABC pass of synth leave
# the multipliers slow at SS, so both are off and the final ABC maps for delay.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# DFFHQx4 has no scan twin, so it must never be mapped. The platform sets
# DONT_USE_CELLS itself, so the whole list is passed on make's command line.
export DONT_USE_LIST           = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS    = 4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Synthesis without SLVT left the lane 80 ps short with a TNS of -35 ns, so
# synthesis keeps all three flavors. After repair, every SLVT cell whose worst
# slack exceeds SLVT_RECOVERY_PS goes back to LVT.
export NUM_CORES               = 4
export MAX_FANOUT              = 24
export SLVT_RECOVERY_PS        = 150

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

# LVT buffers keep the partition's insertion inside its 300 ps budget. Fill
# comes in every flavor, since a gap takes the implant of its neighbors.
export CTS_ROOT_BUFFER         = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS             = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MACRO_BUFFER        = BUFx12f_ASAP7_75t_L
export HOLD_MARGIN_PS          = 10

# Setup repair on global-route parasitics works on the worst fifth of the
# failing endpoints. With every endpoint it ground for half an hour on paths
# that the detailed route moves anyway.
export GRT_LAYER_ADJUSTMENTS   = M2-M6:0.25
export REPAIR_TNS_PCT          = 20
export SLEW_MARGIN_PCT         = 20
export DRT_END_ITER           ?= 64
export ECO_REROUTE            ?= all
export ECO_ROUNDS             ?= 1
export ECO_SETUP_MARGIN_PS    ?= 40
export CLOCK_SLEW_LIMIT_PS     = 60
export TRIM                   ?= 0
export TRIM_SETUP_TARGET_PS    = 10
export TRIM_HOLD_GUARD_PS      = 10
export TRIM_SETUP_GUARD_PS     = 25
export ECO_LAST_SETUP_MARGIN_PS ?= 10
FILL_MASTERS                   = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELL_LIST          = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))
