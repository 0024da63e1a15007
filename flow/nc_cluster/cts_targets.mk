# nc_cluster clock tree trial

FLOW_HOME  ?= /opt/orfs/flow
CTS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CTS_WORK   := $(CTS_ROOT)/build/flow_cts
CTS_CONFIG := $(CTS_WORK)/config.mk
CTS_PLACED := $(CTS_ROOT)/build/flow/results/asap7/nc_cluster/base
CTS_COPY   := $(CTS_WORK)/results/asap7/nc_cluster/base
CTS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: cluster-cts-trial

cluster-cts-trial:
	@echo "cluster-cts-trial: copying the placed cluster to $(CTS_COPY)"
	test -f $(CTS_PLACED)/3_place.odb
	test -f $(CTS_PLACED)/3_place.sdc
	mkdir -p $(CTS_COPY)
	cp $(CTS_PLACED)/*.odb $(CTS_PLACED)/*.sdc $(CTS_PLACED)/*.v $(CTS_PLACED)/*.txt $(CTS_PLACED)/mem.json $(CTS_COPY)/
	printf 'include %s\ninclude %s\n' $(CTS_ROOT)/flow/nc_cluster/config.mk $(CTS_ROOT)/flow/nc_cluster/cts.mk > $(CTS_CONFIG)
	@echo "cluster-cts-trial: running the tree and global route"
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CTS_CONFIG) WORK_HOME=$(CTS_WORK) \
	  NUM_CORES=8 DONT_USE_CELLS='$(CTS_DONT_USE)' do-4_1_cts do-4_cts do-5_1_grt
	@echo "cluster-cts-trial: done"
