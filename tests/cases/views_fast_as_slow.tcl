# Fast model carrying the slow figures

# This is what a model written with several corners loaded can carry, and
# the fast view would then hide hold misses at the chip.
set views(_ff_n40C_1v95.lib) $views(_ss_100C_1v60.lib)
