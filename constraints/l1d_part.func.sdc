source constraints/common/units.sdc

# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/common/derates.sdc

# SCAN ENABLE
# scan_en is 0 in functional operation. It changes only between shift and capture, at the tester's pace.
set_case_analysis 0 [get_ports scan_en]

# LOADS
set_load 5 [all_outputs]

# PORT GROUPS
source constraints/l1d_part.ports.sdc

# A link output drives the top's wire up to the first repeater, about 100 um of M4 and M6.
set_load 20 $link_outputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LOAD-STORE PORT
# The top gives its core ports 390 ps outside. Between the top's port and this pin lie the top's port buffer
# and about 15 um of wire, for which 40 ps are allowed, so the partition sees 430 ps outside. That leaves
# 1111 - 430 - 33 - 25 = 623 ps from an input pin to the request register, and 648 ps from the clock to
# an output pin.
set_input_delay {*}$outside -max 430 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 430 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# PARTITION LINK
# Every link signal starts and ends at a register in the partition, and the top registers or buffers it.
# The top gets 700 ps for its wire, repeaters and register, which covers the east links' 240 um along the
# strips without a link stage. The partition keeps 1111 - 700 - 33 = 378 ps between register and pin.
set_input_delay {*}$outside -max 700 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 700 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# RESET AND SCAN
# The top registers rst_n for each partition near its pin, and routes the scan ports beside the link.
set_input_delay {*}$outside -max 700 $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs
set_input_delay {*}$outside -max 700 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 700 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
