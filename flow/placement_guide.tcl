# CORDIC guide region for global placement
# With no guide, a small netlist change once sent both CORDICs to the west
# end of the band and the multipliers to the middle, and global routing then
# overflowed at the west macros (578 GCells, first build of R3). The region
# holds the CORDICs between the normalisers and the unwrapper, as the
# floorplan plans, and is removed again after global placement so that
# repair and clock buffers can go anywhere.
set block [ord::get_db_block]
set core [$block getCoreArea]

# band between the macro rows
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}

set width [expr {[$core xMax] - [$core xMin]}]
set region [odb::dbRegion_create $block cordic_guide]
odb::dbBox_create $region \
  [expr {[$core xMin] + int(0.42 * $width)}] $band_bottom \
  [expr {[$core xMin] + int(0.80 * $width)}] $band_top
set group [odb::dbGroup_create $region cordic_guide]
set count 0
foreach inst [$block getInsts] {
  if {[string match u_cordic_* [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
utl::info FLW 960 "$count CORDIC cells guided to the middle of the band"
