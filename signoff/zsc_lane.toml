# ============================================================================
# zsc_lane.toml : lane partition sign-off configuration
# ============================================================================

include  = "signoff/zsc_lane.limits.toml"
design   = "designs/zsc_lane.json"
patience = 2

[files]
synth = "build/zsc_lane/synth.v"
odb   = "build/zsc_lane/final.odb"
gds   = "build/zsc_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zsc_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zsc_lane.sdc"]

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

# The lane's bench runs inside the top's RTL, which holds the microcode store.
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
# Lane's own bench
# ----------------------------------------------------------------------------

# Directed and random instruction sequences against a cycle-accurate reference,
# including write-port priority cases that no scheduled program reaches.
[[extra_bench]]
top      = "zsc_lane_tb"
files    = ["tests/unit/zsc_unit_ref_pkg.sv", "tests/unit/zsc_lane_tb.sv"]
plusargs = ["+seed=1"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Bit 31 of each base-field limb is always zero on every 128-bit bus, and
# bits 11:8 of an issued instruction carry no field.
[[allow]]
what   = "unread_input"
names  = ["eqv_data[31]", "eqv_data[63]", "eqv_data[95]", "eqv_data[127]",
          "load_data[31]", "load_data[63]", "load_data[95]", "load_data[127]"]
reason = "bit 31 of each M31 limb is zero by the word format, so the lane never reads it"

[[allow]]
what   = "unread_input"
names  = ["ucode_instr[8]", "ucode_instr[9]", "ucode_instr[10]", "ucode_instr[11]"]
reason = "the issued format has no field in bits 11:8; the stored wait count there is spent by the sequencer before issue"
