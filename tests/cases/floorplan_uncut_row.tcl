# Row left under a macro

# A row across the bottom of FFT bank 0, as if cut_rows had not run, lets
# legalization put cells in the bank's halo, so the keep-out check must fail.
set block [ord::get_db_block]
set bank [[$block findInst u_fft_bank0/u_macro] getBBox]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set y [expr {[$bank yMin] + 20 * [$site getHeight]}]
odb::dbRow_create $block uncut_row $site [$bank xMin] $y R0 HORIZONTAL 100 [$site getWidth]
