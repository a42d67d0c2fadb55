# FFT bank 3 left unmirrored

# This is the placement before the review that turned banks 1 and 3: the
# bank's read-address pins then face column 5 instead of the issue gap, so
# the floorplan check must fail on its orientation.
set bank [[ord::get_db_block] findInst u_fft_bank3/u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
