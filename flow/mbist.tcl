# Layout settings of the self-test level: the compact derivative's outline,
# pins, fence and taps, with its own utilization band
source [file join [file dirname [info script]] compact.tcl]

# The self-test's cells on top of the derivative's, at placement and final
set target_utilization 63
set final_utilization 68

# Setup repair on the global routes only where paths fail. Sizing every cell
# at once there resized about 7,400 cells, most of them to a faster threshold,
# for paths that already met.
set groute_setup_repair failing
