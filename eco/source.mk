# Release 1.3 sources (eco/release_1_3.patch on a copy of the tree)

ECO_SOURCE := build/eco/source
ECO_INPUTS := eco/release_1_3.patch eco/source.sh \
  $(sort $(wildcard rtl/*.sv rtl/macro_models/*.v model/*.py tb/*.sv designs/*.json tests/cases/* tests/latency/* tests/fourstate/*))

.PHONY: eco-source

eco-source:
	$(STAGE) "eco source" build/eco/stamps/source $(ECO_SOURCE)/designs/nc_core_eco.json $(ECO_INPUTS) \
	  -- bash eco/source.sh
