# a broken input for flat timing: the memories' arcs slowed far past their derate, so that paths
# inside the tiles fail while no boundary row need
set_timing_derate -cell_delay -late 1.60 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
