# Settings of release 3.0 that differ from release 2.1's. Read last by flow/settings.tcl and
# again by flow/backend_settings.tcl.
source flow/lp_1600.tcl

# OUTLINE
# Release 2.1's 7,783 sites in 264 rows: 420.282 x 71.28 um, 29,956 um2.
set compact_rows 264

# PLACEMENT
# The band north of the banks is 104 rows. The slices' regions reach to 15 rows below the
# north edge, which puts them at 65% against the 85% that release 2.1's 12 um strip would
# give. The channels then hold the slices at 62 to 69% in place of release 2.1's 40 to 58%,
# and global routes ran one track over at the banks' lowest pins, so the lowest 10 um of each
# channel is held to 45% in global placement.
set region_top_band 4.05
set channel_foot {10.0 45}

# SPARE CELLS
# Groups of spare cells for metal-only fixes, placed after global placement at the centre of the
# registers that each group serves: one for each slice, one for the registers in each pair's
# channel below the banks' top, and those named below by instance patterns. A group's tie-low
# cell holds every input of the group, and every output stays open. The flops join no chain and
# no clock tree.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells {
  SDFHx1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  XOR2x2_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
}
set spare_channel_groups 1
set spare_groups {
  input  {u_input.*}
  seq    {u_seq.*}
  ofifo  {u_ofifo.* u_collect.*}
  ring   {u_ring.*}
}
# Every register lies within this distance (Manhattan, um) of a spare group's tie cell
set spare_reach 50.0
