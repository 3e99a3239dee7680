# spare cells that the release 1.4 ECO takes, from the plan in the specification (section
# Release 1.4 ECO); the ECO stops if it uses any other, and the spare check holds these to this
# list and every other spare to the plan of section Spare cells
# name                   island  role
spare_3_1_16_INVx2       3_1     originals pulse, true polarity
spare_3_1_1_SDFHx1       3_1     orig_taken
spare_3_1_7_INVx2        3_1     orig_taken, true polarity
spare_3_1_3_OR4x1        3_1     ~(overlength & ~orig_taken)
spare_3_1_13_OR4x1       3_1     ~(recon_over & ~clear)
spare_3_1_14_NAND2x1     3_1     recon_over set or kept
spare_3_1_15_AND2x2      3_1     recon_over next state, with ~rst
spare_3_1_10_SDFHx1      3_1     recon_over (CORE[3])
spare_3_0_3_OR4x1        3_0     ~(overlength & orig_taken)
spare_3_0_13_OR4x1       3_0     ~(orig_over & ~clear)
spare_3_0_14_NAND2x1     3_0     orig_over set or kept
spare_3_0_15_AND2x2      3_0     orig_over next state, with ~rst
spare_3_0_12_BUFx4f      3_0     ~rst to both flags
spare_3_0_17_HB1xp67     3_0     clear to both flags
spare_3_0_1_SDFHx1       3_0     orig_over (CORE[2])
spare_3_0_5_NOR2x1       3_0     CORE read of orig_over
spare_3_0_6_OR2x2        3_0     ack_rdata[2] next state
spare_3_0_7_INVx2        3_0     address is CORE
spare_3_0_16_INVx2       3_0     recon_over, true polarity
spare_3_0_11_AO22x1      3_0     ack_rdata[3] next state
spare_3_0_8_TIEHIx1      3_0     AO22 B2 held at 1
