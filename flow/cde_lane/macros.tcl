# DOUBLE BUFFER
# Both halves stand in one column on the west edge, from the channel edge up,
# with their pins turned east to the equalizer.
set y $core_ly
foreach buffer [insts_of_master fakeram_256x64] {
  put_macro $buffer $core_lx $y MY $::env(MACRO_HALO)
  set y [snap_y [expr {[[$buffer getBBox] yMax] / double($dbu)}] up]
}

# TAP STORE
# The store takes the north-east corner, pins turned west, so that its read
# port is close to the result pins below it.
foreach store [insts_of_master fakeram7_64x256] {
  put_macro $store [snap_x [expr {$core_ux - [macro_width $store]}]] \
    [snap_y [expr {$core_uy - [macro_height $store]}]] R0 $::env(MACRO_HALO)
}
