# OUTLINE
set core_utilization 0.56
set aspect_ratio 1.4                     ;# height over width of the outline
set core_margin 1.08                     ;# four rows between the outline and the rows
set frozen_core {106.650 150.120}        ;# core width and height in um, fixed at RTL freeze

# REGIONS
set merge_strip_width 12.0
set channel_width 12.96                  ;# between the two banks of a heap level
set level_gap 1.89                       ;# between heap levels, seven rows
set macro_halo {1.08 0.54}               ;# rows cut around every macro, x and y

# PINS
# Edge of every port; the first pattern that matches wins
set pin_edges {
  post_* west
  cmd_*  east
  res_*  east
  clk    north
  rst_n  north
  scan_* north
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set east_pin_span 24.0                   ;# command and result pins below the north-east corner
set north_pin_pitch 0.48

# MACROS
# Heap banks open into their level's channel, the table faces the lanes
set macro_orientations {
  even  MY
  odd   R0
  table MY
}

# POWER GRID
set supply_pin_layer M7

# SPARE CELLS
# One group is a row of LVT cells with a low and a high tie; the flops are
# the scan type so that a used one can take a chain slot.
set spare_group {
  TIELOx1 low
  INVx2 inv
  INVx2 inv
  BUFx4 buf
  HB2xp67 hold
  NAND2xp5 nand
  NAND2xp5 nand
  NOR2xp33 nor
  NOR2xp33 nor
  AND2x2 and
  AND2x2 and
  OR2x2 or
  OR2x2 or
  AOI22xp5 aoi
  OAI22xp5 oai
  XOR2xp5 xor
  SDFHx1 flop
  SDFHx1 flop
  TIEHIx1 high
}
set spare_high_inputs {NAND2xp5 AND2x2 AOI22xp5 OAI22xp5}  ;# the rest, and every flop pin, go low
set spare_pitch 15.0                     ;# grid over the core, um
set spare_search {8.0 1.62}              ;# x and y reach from a grid point to a free row span, um
# Over the command decoder and result packer, between the two northern grid
# rows (release 1.2 placed them at x 50 to 104 um, y 131 to 150 um)
set spare_extra_points {
  61.0 133.5  61.0 140.5
  76.0 133.5  76.0 140.5
  91.0 133.5  91.0 140.5
  102.5 133.5 102.5 140.5
}
