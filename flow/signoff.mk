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

# Every level to GDS, the sign-off command at both levels, then the project's own checks, for the
# base and for the 943 ps revision. Each step is a target of its own, so that independent steps run
# side by side: the cluster's round and sign-off while the top is built, the top's round while the
# top is signed off. A level's top is signed off after its cluster's run has ended, since it reads
# that run's power. Each step records its verdict even when it fails, and the summary lists them.
SIGNOFF_JOBS  ?= 4
SIGNOFF_CHECK_JOBS ?= 4
SIGNOFF_STEPS := build_cluster build_core bump_sources nc_cluster nc_core flat_timing scan_cluster scan_core fourstate latency targets \
  cluster_raise_build raise_build nc_cluster_raise nc_core_raise flat_raise scan_raise targets_raise
SIGNOFF_VERDICTS := $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_OUT)/steps/$(step).verdict)

# $(1) step, $(2) command; the verdict file holds the step's line of the summary
# A step's command runs without make's job server, so that the flow's own make takes its goals one
# at a time (with the server it ran synthesis's two goals at once, and the second found no input).
signoff_step = @mkdir -p $(SIGNOFF_OUT)/steps; echo "signoff: $(1)"; \
  if env -u MAKEFLAGS -u MFLAGS $(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
  printf '%-20s %-5s %s\n' $(1) $$verdict "$$(tail -n 1 $(SIGNOFF_OUT)/$(1).log)" > $(SIGNOFF_OUT)/steps/$(1).verdict; \
  echo "signoff: $(1) $$verdict"

signoff:
	@rm -rf $(SIGNOFF_OUT)/steps
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@cat $(SIGNOFF_VERDICTS) > $(SIGNOFF_OUT)/summary.txt
	@cat $(SIGNOFF_OUT)/summary.txt
	@! grep -q ' FAIL ' $(SIGNOFF_OUT)/summary.txt

.PHONY: signoff-steps
signoff-steps: $(SIGNOFF_VERDICTS)

# Build steps: the cluster to its views, then the top to GDS
$(SIGNOFF_OUT)/steps/build_cluster.verdict:
	$(call signoff_step,build_cluster,$(MAKE) --no-print-directory cluster-abstract)

$(SIGNOFF_OUT)/steps/build_core.verdict: $(SIGNOFF_OUT)/steps/build_cluster.verdict
	$(call signoff_step,build_core,$(MAKE) --no-print-directory core-final)

$(SIGNOFF_OUT)/steps/bump_sources.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict
	$(call signoff_step,bump_sources,sh -c 'BUMP_ODB=$(CORE)/2_floorplan.odb BUMP_TOML=$(SIGNOFF_OUT)/nc_core_bumps.toml \
	  openroad -exit scripts/bump_sources.tcl && diff signoff/nc_core_bumps.toml $(SIGNOFF_OUT)/nc_core_bumps.toml && \
	  echo "bump sources match"')

$(SIGNOFF_OUT)/steps/nc_cluster.verdict: $(SIGNOFF_OUT)/steps/build_cluster.verdict
	$(call signoff_step,nc_cluster,signoff run -j $(SIGNOFF_CHECK_JOBS) signoff/nc_cluster.toml)

$(SIGNOFF_OUT)/steps/nc_core.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict $(SIGNOFF_OUT)/steps/nc_cluster.verdict
	$(call signoff_step,nc_core,signoff run -j $(SIGNOFF_CHECK_JOBS) signoff/nc_core.toml)

$(SIGNOFF_OUT)/steps/flat_timing.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict
	$(call signoff_step,flat_timing,bash scripts/flat_timing.sh)

$(SIGNOFF_OUT)/steps/scan_cluster.verdict: $(SIGNOFF_OUT)/steps/build_cluster.verdict
	$(call signoff_step,scan_cluster,bash tests/scan/run.sh cluster)

$(SIGNOFF_OUT)/steps/scan_core.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict
	$(call signoff_step,scan_core,bash tests/scan/run.sh core)

$(SIGNOFF_OUT)/steps/fourstate.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict
	$(call signoff_step,fourstate,bash tests/fourstate/run.sh)

$(SIGNOFF_OUT)/steps/latency.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict
	$(call signoff_step,latency,bash tests/latency/run.sh)

$(SIGNOFF_OUT)/steps/targets.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict
	$(call signoff_step,targets,bash scripts/check_targets.sh)

# The cluster's round starts once the cluster's base is final, while the top is built.
$(SIGNOFF_OUT)/steps/cluster_raise_build.verdict: $(SIGNOFF_OUT)/steps/build_cluster.verdict
	$(call signoff_step,cluster_raise_build,$(MAKE) --no-print-directory cluster-raise-views)

$(SIGNOFF_OUT)/steps/raise_build.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict $(SIGNOFF_OUT)/steps/cluster_raise_build.verdict
	$(call signoff_step,raise_build,$(MAKE) --no-print-directory core-raise)

$(SIGNOFF_OUT)/steps/nc_cluster_raise.verdict: $(SIGNOFF_OUT)/steps/cluster_raise_build.verdict
	$(call signoff_step,nc_cluster_raise,signoff run -j $(SIGNOFF_CHECK_JOBS) signoff/nc_cluster_raise.toml)

$(SIGNOFF_OUT)/steps/nc_core_raise.verdict: $(SIGNOFF_OUT)/steps/raise_build.verdict \
    $(SIGNOFF_OUT)/steps/nc_cluster_raise.verdict
	$(call signoff_step,nc_core_raise,signoff run -j $(SIGNOFF_CHECK_JOBS) signoff/nc_core_raise.toml)

$(SIGNOFF_OUT)/steps/flat_raise.verdict: $(SIGNOFF_OUT)/steps/raise_build.verdict
	$(call signoff_step,flat_raise,bash scripts/flat_timing.sh --constraints constraints/raise --out build/flat_timing_raise \
	  --core-netlist $(CORE_RAISE)/6_final.v --core-spef $(CORE_RAISE)/6_final.spef \
	  --cluster-netlist $(CLUSTER_RAISE)/6_final.v --cluster-spef $(CLUSTER_RAISE)/6_final.spef)

$(SIGNOFF_OUT)/steps/scan_raise.verdict: $(SIGNOFF_OUT)/steps/raise_build.verdict
	$(call signoff_step,scan_raise,bash tests/scan/run.sh core --core $(CORE_RAISE)/6_final.v \
	  --cluster $(CLUSTER_RAISE)/6_final.v --out build/scan_raise)

$(SIGNOFF_OUT)/steps/targets_raise.verdict: $(SIGNOFF_OUT)/steps/raise_build.verdict
	$(call signoff_step,targets_raise,bash scripts/check_targets.sh --only slvt --out build/targets_raise --cluster $(CLUSTER_RAISE)/6_final.odb \
	  --core $(CORE_RAISE)/6_final.odb)
