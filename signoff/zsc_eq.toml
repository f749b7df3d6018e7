# ============================================================================
# zsc_eq.toml : equality partition sign-off configuration
# ============================================================================

include  = "signoff/zsc_eq.limits.toml"
design   = "designs/zsc_eq.json"
patience = 2

[files]
synth = "build/zsc_eq/synth.v"
odb   = "build/zsc_eq/final.odb"
gds   = "build/zsc_eq/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zsc_eq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zsc_eq.sdc"]

# ----------------------------------------------------------------------------
# Partition ports
# ----------------------------------------------------------------------------

# Every port keeps 80% of the period outside, so that 20% is left inside the
# partition on each path between partitions. For hold, an input may count on
# the sending partition's 36 ps (4% of the period), which that partition's
# outputs meet.
[[timing.port]]
name       = ["*"]
input_pct  = [4, 80]
output_pct = [0, 80]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The partition's bench runs inside the top's RTL, which holds the microcode store.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the test enables of the clock gates are added after synthesis"

# ----------------------------------------------------------------------------
# Partition's own bench
# ----------------------------------------------------------------------------

# Command scripts written by tests/unit/eq_vectors.py from the reference model:
# every round of n = 3 and 11, small n, restarts and a reset mid-set, and 128
# sets of sums back to back in round 11 of n = 20.
[[extra_bench]]
top      = "zsc_eq_tb"
files    = ["tests/unit/zsc_eq_tb.sv"]
plusargs = ["+script=tests/cases/eq/eq_n3.hex", "+script=tests/cases/eq/eq_n11.hex",
            "+script=tests/cases/eq/eq_small.hex", "+script=tests/cases/eq/eq_restart.hex",
            "+script=tests/cases/eq/eq_late.hex"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Bit 31 of each base-field limb is always zero on every 128-bit bus.
[[allow]]
what   = "unread_input"
names  = ["chal_data[31]", "chal_data[63]", "chal_data[95]", "chal_data[127]",
          "sum0_data[31]", "sum0_data[63]", "sum0_data[95]", "sum0_data[127]",
          "sum1_data[31]", "sum1_data[63]", "sum1_data[95]", "sum1_data[127]",
          "sum2_data[31]", "sum2_data[63]", "sum2_data[95]", "sum2_data[127]",
          "sum3_data[31]", "sum3_data[63]", "sum3_data[95]", "sum3_data[127]"]
reason = "bit 31 of each M31 limb is zero by the word format, so zsc_eq never reads it"
