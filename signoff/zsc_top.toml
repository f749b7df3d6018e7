# ============================================================================
# zsc_top.toml : top-level sign-off configuration
# ============================================================================

include  = ["signoff/zsc_top.limits.toml", "signoff/zsc_top_bumps.toml"]
design   = "designs/zsc_top.json"
patience = 3

[files]
synth = "build/zsc_top/synth.v"
odb   = "build/zsc_top/final.odb"
gds   = "build/zsc_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/zsc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zsc_top.sdc"]

# ----------------------------------------------------------------------------
# Ports in shift mode, scan, clocks and resets
# ----------------------------------------------------------------------------

# Shift mode keeps the functional budgets at the 10 ns period.
[[timing.port]]
name      = ["sin_*", "sout_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["tr_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The chains of the partitions reach their first flops through the top, so
# a quarter of the period is left outside in both modes.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name   = ["core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "zsc_lane"
lef  = "build/zsc_lane/zsc_lane.lef"
gds  = "build/zsc_lane/final.gds"
lib  = { slow = "build/zsc_lane/zsc_lane_ss.lib", typical = "build/zsc_lane/zsc_lane_tt.lib", fast = "build/zsc_lane/zsc_lane_ff.lib" }

[[macro]]
name = "zsc_eq"
lef  = "build/zsc_eq/zsc_eq.lef"
gds  = "build/zsc_eq/final.gds"
lib  = { slow = "build/zsc_eq/zsc_eq_ss.lib", typical = "build/zsc_eq/zsc_eq_tt.lib", fast = "build/zsc_eq/zsc_eq_ff.lib" }

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite: the slave answers NONSEQ and SEQ transfers alike, so it reads htrans[1] alone"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The AHB-Lite handshake. A star stands for the hierarchy separator, which is
# a dot where synthesis flattened a module and a slash where it kept it.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb*request", "u_regs*acknowledge"]
reason = "four-phase request and acknowledge, each sampled by a two-flop synchronizer"

# request_addr and request_write are the registers phase_addr and
# phase_write (the netlist names the latter request_write), which load only
# in the slave's ready states or, from the second edge after the
# synchronized fabric reset falls, under that reset. request_wdata loads
# only in the first data-phase cycle out of reset, before the request can
# rise. The slave stays out of its ready states from the address phase
# until the acknowledge is seen, so all three hold while the request is
# raised. A fabric reset clears the request as its pin falls, and the
# fields reload more than four fabric periods later. The core half takes
# its own copy within 909 ps plus three core periods of that fall and works
# from it after that, at every core period up to the fabric period.
[[crossing]]
scheme = "qualified"
from   = ["u_ahb*phase_addr", "u_ahb*request_write", "u_ahb*request_wdata", "u_regs*response_rdata", "u_regs*response_error"]
reason = "held by the sender from before the request or acknowledge rises until it falls, and read only once it is seen"

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers while the chains shift"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the test enables of the clock gates are added after synthesis"
