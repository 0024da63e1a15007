# Supply layer resistance

# Set M8 and M9 from the extraction rules, since the platform leaves them without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
