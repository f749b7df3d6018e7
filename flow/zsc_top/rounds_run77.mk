# =============================================================================
# rounds_run77.mk : closing-round lists made for run 75's database
# =============================================================================

# Run 77 is run 75's round-nine database (clean clone at commit 24ecaeb)
# with the closing round of commit 3200fb1. These entries name cells of that
# database, which the current RTL no longer builds, so config.mk reads them
# only with TOP_ROUNDS=run77 on the command line, e.g.
#   make -f flow/stages.mk LEVEL=zsc_top OUT=build/DIR TOP_ROUNDS=run77 gds -o eco9
# with run 75's 8_eco9.odb in build/DIR.

# NOR2 on a 26 um net at 331 ps of slew, and sout_ready's first delay cell
export ECO11_SWAPS          = u_sout/_13097_:NOR2x2_ASAP7_75t_SL hold22631:HB3xp67_ASAP7_75t_R

# Scan input 0.3 ps short of hold at FF in shift mode
export ECO11_SCAN_HOLD_PINS = u_seq/ucode_instr[27]$$_SDFFE_PN0P_/SI:1
