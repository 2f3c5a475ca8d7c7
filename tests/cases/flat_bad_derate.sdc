# a broken input for flat timing: the memories' arcs six times as slow, far past the 0.5 ns or
# more that their paths keep, so that paths inside the tiles fail while no boundary row need
set_timing_derate -cell_delay -late 6.00 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
