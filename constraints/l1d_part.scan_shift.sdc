source constraints/common/units.sdc

# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source constraints/common/derates.sdc

# SHIFT ENABLE
# Shift mode holds scan_en at 1. It selects the scan input of every flop and opens every clock gate
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# LOADS
set_load 5 [all_outputs]

# PORT GROUPS
source constraints/l1d_part.ports.sdc

# A link output drives the top's wire up to the first repeater, about 100 um of M4 and M6.
set_load 20 $link_outputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN PORTS
# The tester and the top share half of the 10 ns shift period outside the partition.
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# FUNCTIONAL PORTS
# Functional ports keep a bound in shift too, at the same share of the period.
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$outside -max 5000 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 5000 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
set_input_delay {*}$outside -max 5000 $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs
