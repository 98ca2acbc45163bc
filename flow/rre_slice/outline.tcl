# SLICE OUTLINE
# Every port of the slice is on its west edge. The top reads these figures to
# place the eight copies.
#
# The core is 86.4 um tall (320 rows), enough for the 84 um SRAM columns
# (the two filter SRAMs stacked with a 1.2 um gap), and as wide as it must be
# for the routed slice to fill 54% of it:
#   synthesized cells                     1,314 um2
#   scan flops (2,846 x 0.073 um2)         +208
#   tree, repair and hold buffers          +342 (26% of synthesis, routed slice
#                                               with hold repaired at FF)
#   taps and end caps                       +28
#   SRAMs                                 2,809
#   core = 4,700 / 0.54 = 8,703 um2, so 100.73 um wide, 101.088 on the 0.432 um grid
# A 2.16 um margin on every side gives the die. Both sides are whole numbers
# of sites, rows and M1 to M5 tracks, so a mirrored copy stays on those grids.
set slice_width 105.408           ;# um
set slice_height 90.72            ;# um
set slice_pin_edge west
