# ---------------------------------------------------------------
# ocv.sdc  Early and late derates for every mode
# ---------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so they carry 10% in place of 5%
set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late  -cell_delay 1.10 $sram_masters
