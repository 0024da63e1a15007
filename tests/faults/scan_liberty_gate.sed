# Clock gate function changed in the kit
# liberty: asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
# expect: differs from the clock gate model

# Keep the gate closed when only ENA is high, which the clock gate model does not follow
s/L H L : - : H/L H L : - : L/
