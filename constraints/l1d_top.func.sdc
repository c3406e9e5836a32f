source constraints/common/units.sdc

# CLOCKS
# clk_cfg is divided from clk outside the block, and its rising edges fall on every second clk edge.
# Both start at time 0, so the crossings between them are timed as single-cycle paths of 1111 ps.
create_clock -name clk -period 1111 -waveform {0 555.5} [get_ports clk]
create_clock -name clk_cfg -period 2222 -waveform {0 1111} [get_ports clk_cfg]
set_clock_uncertainty -setup 33 [get_clocks {clk clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_cfg}]

source constraints/common/derates.sdc

# SHIFT ENABLE
# Functional operation holds scan_en at 0, which selects the data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
source constraints/l1d_top.ports.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_cfg [at_mean_arrival clk_cfg]

# LOAD-STORE PORTS
set_input_delay {*}$outside -max 390 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 390 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# L2 MASTER
set_input_delay {*}$outside -max 555 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 555 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# DMA SLAVE
set_input_delay {*}$outside -max 445 $dma_inputs
set_input_delay {*}$outside -min 0 $dma_inputs
set_output_delay {*}$outside -max 445 $dma_outputs
set_output_delay {*}$outside -min 0 $dma_outputs

# AXI4-LITE
set_input_delay {*}$outside_cfg -max 1110 $cfg_inputs
set_input_delay {*}$outside_cfg -min 0 $cfg_inputs
set_output_delay {*}$outside_cfg -max 1110 $cfg_outputs
set_output_delay {*}$outside_cfg -min 0 $cfg_outputs

# RESETS
# Each reset comes from the SoC's reset controller in its own clock domain, with half the period outside.
set_input_delay {*}$outside -max 555 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside_cfg -max 1111 [get_ports rst_cfg_n]
set_input_delay {*}$outside_cfg -min 0 [get_ports rst_cfg_n]

# SCAN PORTS
# Nothing drives the scan inputs or samples the scan outputs in functional operation. They keep a
# bound of one cycle of their chain's clock, with a tenth of it outside.
set_input_delay {*}$outside -max 111 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 111 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$outside_cfg -max 222 $cfg_scan_inputs
set_input_delay {*}$outside_cfg -min 0 $cfg_scan_inputs
set_output_delay {*}$outside_cfg -max 222 $cfg_scan_outputs
set_output_delay {*}$outside_cfg -min 0 $cfg_scan_outputs
