# Spare cell plan

# Cells of one cluster
# Logic is RVT like most of the block's gates, and the flops and buffer are LVT like the block's
# own. No cell is of the weak xp sizes, whose pins the router reaches badly.
set spare_cluster_cells {
  INVx1_ASAP7_75t_R   2
  BUFx2_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AND2x2_ASAP7_75t_R  1
  OR2x2_ASAP7_75t_R   2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R  3
  AND4x1_ASAP7_75t_R  3
  OR4x1_ASAP7_75t_R   1
  XOR2x1_ASAP7_75t_R  1
  XNOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L  2
}

# Tie every input low, at most this many inputs to a tie cell
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_loads 16

# Name every spare cell and tie net with this prefix
set spare_prefix spare_

# Grid of clusters over the L
# A base grid covers the whole L, and a finer grid covers the middle 80% of the registers of each
# unit where a late fix is likeliest. A grid point within the macro clearance of a macro, or nearer
# than the minimum spacing to a cluster already placed, is skipped. The base pitch is 23 um on
# release 1.6's smaller L, so that it keeps at least the 62 clusters of release 1.5.
set spare_base_pitch 23.0
set spare_dense_pitch 10.0
set spare_dense_units {u_csr u_sched u_cpl u_intake}
set spare_dense_quantiles {0.1 0.9}
set spare_macro_clearance 6.0
set spare_min_spacing 12.0

# Reach of a cluster to the port band and to the channel between the context macros
set spare_reach 300.0
