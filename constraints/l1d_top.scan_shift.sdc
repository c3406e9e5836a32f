source constraints/common/units.sdc

# CLOCKS
# The tester drives both clock ports with the same 100 MHz clock, and no chain mixes the two.
create_clock -name scan_clk -period 10000 [get_ports clk]
create_clock -name scan_clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 33 [get_clocks {scan_clk scan_clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_cfg}]

source constraints/common/derates.sdc

# SHIFT ENABLE
# Shift mode holds scan_en at 1. It selects the scan input of every flop and opens every clock gate
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
source constraints/l1d_top.ports.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set outside_cfg [at_mean_arrival scan_clk_cfg]

# SCAN PORTS
# The tester and the block share the 10 ns shift period half and half.
set_input_delay {*}$outside -max 5000 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 5000 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$outside_cfg -max 5000 $cfg_scan_inputs
set_input_delay {*}$outside_cfg -min 0 $cfg_scan_inputs
set_output_delay {*}$outside_cfg -max 5000 $cfg_scan_outputs
set_output_delay {*}$outside_cfg -min 0 $cfg_scan_outputs

# FUNCTIONAL PORTS AND RESETS
# Functional ports keep a bound in shift too, at the same share of the period.
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_input_delay {*}$outside -max 5000 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_input_delay {*}$outside -max 5000 $dma_inputs
set_input_delay {*}$outside -min 0 $dma_inputs
set_input_delay {*}$outside -max 5000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside_cfg -max 5000 $cfg_inputs
set_input_delay {*}$outside_cfg -min 0 $cfg_inputs
set_input_delay {*}$outside_cfg -max 5000 [get_ports rst_cfg_n]
set_input_delay {*}$outside_cfg -min 0 [get_ports rst_cfg_n]
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_output_delay {*}$outside -max 5000 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs
set_output_delay {*}$outside -max 5000 $dma_outputs
set_output_delay {*}$outside -min 0 $dma_outputs
set_output_delay {*}$outside_cfg -max 5000 $cfg_outputs
set_output_delay {*}$outside_cfg -min 0 $cfg_outputs
