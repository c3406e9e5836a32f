# A broken top floorplan for scripts/check_top_floorplan.py. Its faults: a notch of 3.5 % of the box,
# u_part1 in R0, channels of 16 um, partition pins without tracks, core0 on the south edge, a DMA pin
# on the west edge, an L2 pin on M8, no routing layer setting, VDD only up to M7 and no VSS grid.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 452000 ) ( 316000 452000 ) ( 316000 251000 ) ( 216000 251000 ) ( 216000 201000 ) ( 316000 201000 ) ( 316000 0 ) ;
COMPONENTS 4 ;
- u_part0 l1d_part + PLACED ( 0 316000 ) N ;
- u_part1 l1d_part + PLACED ( 166000 316000 ) N ;
- u_part2 l1d_part + PLACED ( 0 10000 ) FS ;
- u_part3 l1d_part + PLACED ( 166000 10000 ) S ;
END COMPONENTS
PINS 4 ;
- core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 75000 0 ) N ;
- dma_awvalid + NET dma_awvalid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 220000 ) N ;
- l2_arvalid + NET l2_arvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( 0 -20 ) ( 160 20 ) + PLACED ( 0 230000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M7 ( -272 0 ) ( 272 1000 ) + PLACED ( 2000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 452000 ) ;
END SPECIALNETS
NETS 3 ;
- core0_req_valid ( PIN core0_req_valid ) ( u_part0 core_req_valid ) ;
- dma_awvalid ( PIN dma_awvalid ) ;
- l2_arvalid ( PIN l2_arvalid ) ;
END NETS
END DESIGN
