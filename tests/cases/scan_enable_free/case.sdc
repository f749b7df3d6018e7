# ============================================================================
# case.sdc : functional mode of the scan enable case
# ============================================================================

create_clock -name clk -period 909 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
