# clock wires
# the tree is routed on M5 and above, whose resistance is under half of the platform's
# average clock wire, so the tree is planned with M5's values
set_wire_rc -clock -layer M5

# the SRAM clock pins stay on their gates, through which the tree builder balances them with
# the registers; taken off for the tree and put back after it, they came late by the gate's delay
