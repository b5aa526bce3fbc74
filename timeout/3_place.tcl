# Placement of release 2.1.1: that of release 2.1, with two OA21 cells in each spare cluster
# The register port's cells lie in a band along the south edge, so few clusters stand within 20 um of the
# read-data registers, and with one OA21 each the eight OR2 gates of a 1.1-size change ran out of them: four
# spares fell 21.6 to 30.9 um away, and three at an 8 um register grid.
set spare_cells {
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  INVx1_ASAP7_75t_R   2
  AO21x1_ASAP7_75t_R  1
  OA21x2_ASAP7_75t_R  2
  BUFx2_ASAP7_75t_R   1
  SDFHx1_ASAP7_75t_R  1
}
source power/3_place.tcl
