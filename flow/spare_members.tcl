# ==============================================================
# spare_members.tcl   cells of one spare cluster
# ==============================================================

# Each entry is a member name, its cell, its row in the cluster and the
# tie cell that holds each input. The flops' reset is held inactive by
# the tie-high cell and their clock pins join the cluster's clock net.
set ::spare_members {
    dff0   sg13g2_sdfrbpq_1 0 {D lo0 SCD lo0 SCE lo0 RESET_B hi0}
    hi0    sg13g2_tiehi     0 {}
    lo0    sg13g2_tielo     0 {}
    inv0   sg13g2_inv_1     0 {A lo0}
    nand0  sg13g2_nand2_1   0 {A lo0 B lo0}
    nor0   sg13g2_nor2_1    0 {A lo0 B lo0}
    dff1   sg13g2_sdfrbpq_1 1 {D lo1 SCD lo1 SCE lo1 RESET_B hi0}
    lo1    sg13g2_tielo     1 {}
    inv1   sg13g2_inv_1     1 {A lo1}
    nand1  sg13g2_nand2_1   1 {A lo1 B lo1}
    nor1   sg13g2_nor2_1    1 {A lo1 B lo1}
    aoi0   sg13g2_a21oi_1   1 {A1 lo2 A2 lo2 B1 lo2}
    lo2    sg13g2_tielo     2 {}
    lo3    sg13g2_tielo     2 {}
    xor0   sg13g2_xor2_1    2 {A lo2 B lo2}
    xnor0  sg13g2_xnor2_1   2 {A lo2 B lo2}
    mux0   sg13g2_mux2_1    2 {A0 lo3 A1 lo3 S lo3}
    oai0   sg13g2_o21ai_1   2 {A1 lo3 A2 lo3 B1 lo3}
    buf0   sg13g2_buf_4     2 {A lo3}
}
set ::spare_tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
