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
# base and for the 943 ps revision, and the same for release 1.3's ECO on each of them. Each step is
# a target of its own, so that independent steps run side by side: the cluster's round and sign-off
# while the top is built, the top's round while the top is signed off. A level's top is signed off
# after its cluster's run has ended, since it reads that run's power. Each step records its verdict
# even when it fails, and the summary lists them.
SIGNOFF_JOBS  ?= 4
SIGNOFF_CHECK_JOBS ?= 4
SIGNOFF_STEPS := build_cluster build_core bump_sources nc_cluster nc_core flat_timing scan_cluster scan_core fourstate latency targets \
  cluster_raise_build raise_build nc_cluster_raise nc_core_raise flat_raise scan_raise targets_raise \
  eco_synth eco_cluster eco_core nc_cluster_eco nc_core_eco flat_eco scan_eco fourstate_eco latency_eco targets_eco \
  eco_raise_cluster eco_raise_core nc_cluster_eco_raise nc_core_eco_raise flat_eco_raise scan_eco_raise fourstate_eco_raise \
  latency_eco_raise targets_eco_raise
SIGNOFF_VERDICTS := $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_OUT)/steps/$(step).verdict)

# Build steps name make through a variable of their own, because make runs every recipe line that
# names $(MAKE) even under -n, and make -n signoff would then build.
SIGNOFF_MAKE := $(MAKE)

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
	$(call signoff_step,build_cluster,$(SIGNOFF_MAKE) --no-print-directory cluster-abstract)

$(SIGNOFF_OUT)/steps/build_core.verdict: $(SIGNOFF_OUT)/steps/build_cluster.verdict
	$(call signoff_step,build_core,$(SIGNOFF_MAKE) --no-print-directory core-final)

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
	$(call signoff_step,cluster_raise_build,$(SIGNOFF_MAKE) --no-print-directory cluster-raise-views)

$(SIGNOFF_OUT)/steps/raise_build.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict $(SIGNOFF_OUT)/steps/cluster_raise_build.verdict
	$(call signoff_step,raise_build,$(SIGNOFF_MAKE) --no-print-directory core-raise)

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

# Release 1.3's sources and their synthesis, which the ECO's sign-off proves its netlists against
$(SIGNOFF_OUT)/steps/eco_synth.verdict:
	$(call signoff_step,eco_synth,$(SIGNOFF_MAKE) --no-print-directory cluster-eco-synth core-eco-synth)

# Release 1.3's ECO on the base: the cluster and its views, then the top
$(SIGNOFF_OUT)/steps/eco_cluster.verdict: $(SIGNOFF_OUT)/steps/build_cluster.verdict
	$(call signoff_step,eco_cluster,$(SIGNOFF_MAKE) --no-print-directory cluster-eco cluster-eco-views)

$(SIGNOFF_OUT)/steps/eco_core.verdict: $(SIGNOFF_OUT)/steps/build_core.verdict $(SIGNOFF_OUT)/steps/eco_cluster.verdict
	$(call signoff_step,eco_core,$(SIGNOFF_MAKE) --no-print-directory core-eco)

$(SIGNOFF_OUT)/steps/nc_cluster_eco.verdict: $(SIGNOFF_OUT)/steps/eco_cluster.verdict $(SIGNOFF_OUT)/steps/eco_synth.verdict
	$(call signoff_step,nc_cluster_eco,signoff run -j $(SIGNOFF_CHECK_JOBS) signoff/nc_cluster_eco.toml)

$(SIGNOFF_OUT)/steps/nc_core_eco.verdict: $(SIGNOFF_OUT)/steps/eco_core.verdict $(SIGNOFF_OUT)/steps/nc_cluster_eco.verdict
	$(call signoff_step,nc_core_eco,signoff run -j $(SIGNOFF_CHECK_JOBS) signoff/nc_core_eco.toml)

$(SIGNOFF_OUT)/steps/flat_eco.verdict: $(SIGNOFF_OUT)/steps/eco_core.verdict
	$(call signoff_step,flat_eco,bash scripts/flat_timing.sh --out build/flat_timing_eco \
	  --core-netlist $(CORE_ECO)/6_final.v --core-spef $(CORE_ECO)/6_final.spef \
	  --cluster-netlist $(CLUSTER_ECO)/6_final.v --cluster-spef $(CLUSTER_ECO)/6_final.spef)

$(SIGNOFF_OUT)/steps/scan_eco.verdict: $(SIGNOFF_OUT)/steps/eco_core.verdict
	$(call signoff_step,scan_eco,bash tests/scan/run.sh core --core $(CORE_ECO)/6_final.v \
	  --cluster $(CLUSTER_ECO)/6_final.v --out build/scan_eco)

# The ECO's four-state bench reads the new ID, so the bench comes from release 1.3's sources.
$(SIGNOFF_OUT)/steps/fourstate_eco.verdict: $(SIGNOFF_OUT)/steps/eco_core.verdict $(SIGNOFF_OUT)/steps/eco_synth.verdict
	$(call signoff_step,fourstate_eco,bash tests/fourstate/run.sh --core $(CORE_ECO)/6_final.v \
	  --cluster $(CLUSTER_ECO)/6_final.v --bench-tree $(ECO_SOURCE) --out build/fourstate_eco)

$(SIGNOFF_OUT)/steps/latency_eco.verdict: $(SIGNOFF_OUT)/steps/eco_core.verdict $(SIGNOFF_OUT)/steps/eco_synth.verdict
	$(call signoff_step,latency_eco,bash tests/latency/run.sh --core $(CORE_ECO)/6_final.v \
	  --cluster $(CLUSTER_ECO)/6_final.v --bench-tree $(ECO_SOURCE) --out build/latency_eco)

# Utilization is left out, since it reads the base's synthesis and floorplan, and so is the latency
# target, which probes the RTL. The top's clock check times the clusters by the base's slow view,
# the one the flow configuration names. The ECO keeps the cluster's ports and only resizes its clock
# buffers. The lists are held in variables, since a comma would split the step's arguments.
ECO_TARGETS := slvt,aspect,channels,clock,pins

$(SIGNOFF_OUT)/steps/targets_eco.verdict: $(SIGNOFF_OUT)/steps/eco_core.verdict
	$(call signoff_step,targets_eco,bash scripts/check_targets.sh --only $(ECO_TARGETS) --out build/targets_eco \
	  --cluster $(CLUSTER_ECO)/6_final.odb --core $(CORE_ECO)/6_final.odb)

# Release 1.3's ECO on the 943 ps revision, after that revision's own build. It also waits for the
# base's cluster ECO: each routes the whole cluster in about 20 GB, and the top's detailed route
# (9.4 GB) runs beside them, which with both cluster routes would exceed the machine's 48 GB.
$(SIGNOFF_OUT)/steps/eco_raise_cluster.verdict: $(SIGNOFF_OUT)/steps/cluster_raise_build.verdict \
    $(SIGNOFF_OUT)/steps/eco_cluster.verdict
	$(call signoff_step,eco_raise_cluster,$(SIGNOFF_MAKE) --no-print-directory cluster-eco-raise cluster-eco-raise-views)

$(SIGNOFF_OUT)/steps/eco_raise_core.verdict: $(SIGNOFF_OUT)/steps/raise_build.verdict \
    $(SIGNOFF_OUT)/steps/eco_raise_cluster.verdict
	$(call signoff_step,eco_raise_core,$(SIGNOFF_MAKE) --no-print-directory core-eco-raise)

$(SIGNOFF_OUT)/steps/nc_cluster_eco_raise.verdict: $(SIGNOFF_OUT)/steps/eco_raise_cluster.verdict \
    $(SIGNOFF_OUT)/steps/eco_synth.verdict
	$(call signoff_step,nc_cluster_eco_raise,signoff run -j $(SIGNOFF_CHECK_JOBS) signoff/nc_cluster_eco_raise.toml)

$(SIGNOFF_OUT)/steps/nc_core_eco_raise.verdict: $(SIGNOFF_OUT)/steps/eco_raise_core.verdict \
    $(SIGNOFF_OUT)/steps/nc_cluster_eco_raise.verdict
	$(call signoff_step,nc_core_eco_raise,signoff run -j $(SIGNOFF_CHECK_JOBS) signoff/nc_core_eco_raise.toml)

$(SIGNOFF_OUT)/steps/flat_eco_raise.verdict: $(SIGNOFF_OUT)/steps/eco_raise_core.verdict
	$(call signoff_step,flat_eco_raise,bash scripts/flat_timing.sh --constraints constraints/raise --out build/flat_timing_eco_raise \
	  --core-netlist $(CORE_ECO_RAISE)/6_final.v --core-spef $(CORE_ECO_RAISE)/6_final.spef \
	  --cluster-netlist $(CLUSTER_ECO_RAISE)/6_final.v --cluster-spef $(CLUSTER_ECO_RAISE)/6_final.spef)

$(SIGNOFF_OUT)/steps/scan_eco_raise.verdict: $(SIGNOFF_OUT)/steps/eco_raise_core.verdict
	$(call signoff_step,scan_eco_raise,bash tests/scan/run.sh core --core $(CORE_ECO_RAISE)/6_final.v \
	  --cluster $(CLUSTER_ECO_RAISE)/6_final.v --out build/scan_eco_raise)

$(SIGNOFF_OUT)/steps/fourstate_eco_raise.verdict: $(SIGNOFF_OUT)/steps/eco_raise_core.verdict \
    $(SIGNOFF_OUT)/steps/eco_synth.verdict
	$(call signoff_step,fourstate_eco_raise,bash tests/fourstate/run.sh --core $(CORE_ECO_RAISE)/6_final.v \
	  --cluster $(CLUSTER_ECO_RAISE)/6_final.v --bench-tree $(ECO_SOURCE) --out build/fourstate_eco_raise)

$(SIGNOFF_OUT)/steps/latency_eco_raise.verdict: $(SIGNOFF_OUT)/steps/eco_raise_core.verdict \
    $(SIGNOFF_OUT)/steps/eco_synth.verdict
	$(call signoff_step,latency_eco_raise,bash tests/latency/run.sh --core $(CORE_ECO_RAISE)/6_final.v \
	  --cluster $(CLUSTER_ECO_RAISE)/6_final.v --bench-tree $(ECO_SOURCE) --out build/latency_eco_raise)

# The clock target is left out as in the raise's own check, because check_targets.sh takes its
# libraries from the flow configuration, which has no SLVT.
ECO_RAISE_TARGETS := slvt,aspect,channels,pins

$(SIGNOFF_OUT)/steps/targets_eco_raise.verdict: $(SIGNOFF_OUT)/steps/eco_raise_core.verdict
	$(call signoff_step,targets_eco_raise,bash scripts/check_targets.sh --only $(ECO_RAISE_TARGETS) \
	  --out build/targets_eco_raise --cluster $(CLUSTER_ECO_RAISE)/6_final.odb --core $(CORE_ECO_RAISE)/6_final.odb)
