# Continuous integration checks

.PHONY: ci-function ci-latency ci-fourstate ci-early

ci: ci-function ci-latency ci-fourstate ci-early

# Bench, coverage and mutants at both levels
ci-function:
	signoff run -j 12 signoff/nc_core.toml --only lock,design,bench,coverage,mutants --out build/ci/nc_core_function
	signoff run -j 12 signoff/nc_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/nc_cluster_function

# Ingress flit to the first decoded pair of every lane
ci-latency:
	bash tests/latency/run.sh

# No control output unknown after reset, in a four-state simulation
ci-fourstate:
	bash tests/fourstate/run.sh

# Constraints and taps before routing: the placed cluster, and the top's netlist
ci-early: ci-flow core-synth
	signoff run -j 12 signoff/nc_cluster.toml --early $(CLUSTER)/3_3_place_gp.odb --out build/ci/nc_cluster_early
	signoff run -j 12 signoff/nc_core.toml --early $(CORE)/1_2_yosys.v --out build/ci/nc_core_early
