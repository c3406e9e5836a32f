# UNITS
# Every constraint is in the ASAP7 Liberty units. The kit's SRAM views are in ns and pF, and OpenSTA converts them.
set_units -time ps -capacitance fF
