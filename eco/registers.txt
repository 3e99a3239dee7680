# the registers of the patched RTL that the spare flops of the release 1.4 ECO implement
# (specification, section Release 1.4 ECO); the equivalence check of the ECO'd netlist pairs them
# by these names
spare_3_1_1_SDFHx1   u_core_regs.orig_taken$_DFF_P_
spare_3_1_10_SDFHx1  u_core_regs.recon_over$_DFF_P_
spare_3_0_1_SDFHx1   u_core_regs.orig_over$_DFF_P_
