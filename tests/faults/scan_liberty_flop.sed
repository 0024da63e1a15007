# Scan flop function changed in the kit
# liberty: asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
# expect: differs from the scan flop model

# Make SE pass SI uninverted, which the scan flop model does not follow
s/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)";/next_state : "(!D * !SE) + (!D * !SI) + (SE * SI)";/
