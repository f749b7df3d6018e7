# =============================================================================
# synth.tcl : Yosys synthesis with clock gating
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Coarse synthesis
# -----------------------------------------------------------------------------

# Register arrays are mapped to flops here, word by word, so that every flop
# keeps its element's name for the RTL comparison. The memory passes of synth
# would merge ports into wide rows and fold a register into a ROM read port.
yosys proc
memory -nowiden -nordff

synth -run :fine
convert_liberty_areas

# Hardened partitions are black boxes here and carry no area of their own.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  setattr -mod -set gate_cost_equivalent 1 =$module
}

# Modules whose cells must keep their instance names whatever their size,
# such as the port stages that the top moves beside their pins.
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
  setattr -mod -set keep_hierarchy 1 *$module*
}
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
renames -wire
opt -purge

# -----------------------------------------------------------------------------
# Clock gating
# -----------------------------------------------------------------------------

# SE is tied low here and joined to scan_en by the scan stage.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$::env(CLOCK_GATE_CELL)

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# The front end copies a black box's local parameters onto its instances,
# which the OpenROAD netlist reader can't parse. They are removed here.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
