# ============================================================================
# scan.tcl : scan flop replacement before the power grid
# ============================================================================

# On this kit scan_replace crashes once the power grid is built, so it runs
# at the end of the floorplan step. Chains are stitched after placement.
proc replace_scan_flops {max_chains} {
  set_dft_config -max_chains $max_chains -clock_mixing no_mix
  scan_replace
}
