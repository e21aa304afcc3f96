# The band's M5 obstruction of the grid step comes out once both grids stand

odb::dbObstruction_destroy $::band_obstruction
