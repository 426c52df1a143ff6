# Layout settings of the self-test level: the compact derivative's outline,
# pins and taps, with its own fence and utilization band
source [file join [file dirname [info script]] compact.tcl]

# The self-test's cells on top of the derivative's, at placement and final
set target_utilization 63
set final_utilization 68

# Setup repair on the global routes only where paths fail. Sizing every cell
# at once there resized about 7,400 cells, most of them to a faster threshold,
# for paths that already met.
set groute_setup_repair failing

# The register file fence 2 um narrower on each side and as much taller
# (42 x 55 um against 46 x 50, the same 61% of it filled). Each wrapper's
# test multiplexer and comparator stand at its macro's pins, so the
# channels between the fence and the transpose banks' pins carry them
# beside the banks' own read and write logic. In the derivative's fence the
# self-test's cells of banks 2 and 3 crowded out of their 2 um channel, and
# with them the banks' read multiplexers, to the far side of the banks.
set rf_fence {2.0 7.5 44.0 62.5}
