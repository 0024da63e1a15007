# Scan link through an inverter
# expect: flops but the output is

# Put an inverter ahead of the first scan flop's SI
0,/\.SI(/s/\.SI(\([^)]*\)));$/.SI(scan_fault_inverted));\n INVx1_ASAP7_75t_R scan_fault_inverter (.A(\1), .Y(scan_fault_inverted));/
