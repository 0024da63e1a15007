# Full build and sign-off, outside CI

.PHONY: signoff bump-sources pictures

SIGNOFF_OUT := build/signoff

# Bump feed points for the top's drop, from its floorplan
bump-sources: core-floorplan
	BUMP_ODB=$(CORE)/2_floorplan.odb BUMP_TOML=signoff/nc_core_bumps.toml openroad -exit scripts/bump_sources.tcl

# Pictures of both routed levels, for runs/
pictures: cluster-final core-final
	$(call picture,nc_cluster,6_final)
	$(call picture,nc_core,6_final)

# Every level to GDS, the sign-off command at both levels, then the project's own checks, first for
# the base and then for the 943 ps revision. Each step runs even when an earlier one fails, and the
# summary lists every verdict.
signoff: cluster-abstract core-final
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/summary.txt
	@step() { name=$$1; shift; echo "signoff: $$name"; \
	  if "$$@" > $(SIGNOFF_OUT)/$$name.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  printf '%-16s %-5s %s\n' $$name $$verdict "$$(tail -n 1 $(SIGNOFF_OUT)/$$name.log)" >> $(SIGNOFF_OUT)/summary.txt; }; \
	step bump_sources sh -c 'BUMP_ODB=$(CORE)/2_floorplan.odb BUMP_TOML=$(SIGNOFF_OUT)/nc_core_bumps.toml \
	  openroad -exit scripts/bump_sources.tcl && diff signoff/nc_core_bumps.toml $(SIGNOFF_OUT)/nc_core_bumps.toml && echo "bump sources match"'; \
	step nc_cluster signoff run -j 12 signoff/nc_cluster.toml; \
	step nc_core signoff run -j 12 signoff/nc_core.toml; \
	step flat_timing bash scripts/flat_timing.sh; \
	step scan_cluster bash tests/scan/run.sh cluster; \
	step scan_core bash tests/scan/run.sh core; \
	step fourstate bash tests/fourstate/run.sh; \
	step latency bash tests/latency/run.sh; \
	step targets bash scripts/check_targets.sh; \
	step raise_build $(MAKE) --no-print-directory core-raise; \
	step nc_cluster_raise signoff run -j 12 signoff/nc_cluster_raise.toml; \
	step nc_core_raise signoff run -j 12 signoff/nc_core_raise.toml; \
	step flat_raise bash scripts/flat_timing.sh --constraints constraints/raise --out build/flat_timing_raise \
	  --core-netlist $(CORE_RAISE)/6_final.v --core-spef $(CORE_RAISE)/6_final.spef \
	  --cluster-netlist $(CLUSTER_RAISE)/6_final.v --cluster-spef $(CLUSTER_RAISE)/6_final.spef; \
	step scan_raise bash tests/scan/run.sh core --core $(CORE_RAISE)/6_final.v --cluster $(CLUSTER_RAISE)/6_final.v \
	  --out build/scan_raise; \
	step targets_raise bash scripts/check_targets.sh --only slvt --cluster $(CLUSTER_RAISE)/6_final.odb \
	  --core $(CORE_RAISE)/6_final.odb; \
	cat $(SIGNOFF_OUT)/summary.txt; \
	! grep -q ' FAIL ' $(SIGNOFF_OUT)/summary.txt
