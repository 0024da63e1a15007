# Continuous integration checks

.PHONY: ci ci-layout ci-checks ci-function ci-eco-function ci-latency ci-fourstate ci-early-cluster ci-early-core ci-pins ci-gds-merge ci-block-views ci-scan-order

# Two branches side by side: the cluster's flow with its checks, and the checks that need no layout.
# Each branch runs to its end, and ci fails if either does.
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-checks > build/ci/checks.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory ci-layout; layout=$$?; \
	  wait $$checks; status=$$?; \
	  cat build/ci/checks.log; \
	  echo "ci: layout branch exit $$layout, checks branch exit $$status"; \
	  test $$layout -eq 0 -a $$status -eq 0

ci-layout: ci-flow ci-early-cluster

ci-checks: ci-function ci-eco-function ci-latency ci-fourstate ci-early-core ci-pins ci-gds-merge ci-block-views ci-scan-order

# Bench, coverage and mutants at both levels
ci-function:
	signoff run -j 12 signoff/nc_core.toml --only lock,design,bench,coverage,mutants --out build/ci/nc_core_function
	signoff run -j 12 signoff/nc_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/nc_cluster_function

# Bench of release 1.3's patched copy at both levels
ci-eco-function: eco-source
	signoff run -j 12 signoff/nc_core_eco_function.toml --only lock,design,bench --out build/ci/nc_core_eco_function
	signoff run -j 12 signoff/nc_cluster_eco_function.toml --only lock,design,bench --out build/ci/nc_cluster_eco_function

# Ingress flit to the first decoded pair of every lane
ci-latency:
	bash tests/latency/run.sh

# No control output unknown after reset, in a four-state simulation
ci-fourstate:
	bash tests/fourstate/run.sh

# Constraints and taps before routing: the placed cluster, and the top's netlist
ci-early-cluster: ci-flow
	signoff run -j 12 signoff/nc_cluster.toml --early $(CLUSTER)/3_3_place_gp.odb --out build/ci/nc_cluster_early

ci-early-core: core-synth
	signoff run -j 12 signoff/nc_core.toml --early $(CORE)/1_2_yosys.v --out build/ci/nc_core_early

# Pin plan against the pin scripts, and each of its faults caught
ci-pins:
	tclsh scripts/check_pin_plan.tcl doc/pin_plan.csv
	@mkdir -p build/ci
	@for fault in tests/faults/pin_plan_*.sed; do \
	  sed -f $$fault doc/pin_plan.csv > build/ci/pin_plan_fault.csv; \
	  if tclsh scripts/check_pin_plan.tcl build/ci/pin_plan_fault.csv > build/ci/pin_plan_fault.log 2>&1; then \
	    echo "ci-pins: $$fault was not caught"; exit 1; fi; \
	  echo "ci-pins: $$fault caught: $$(tail -n 1 build/ci/pin_plan_fault.log)"; \
	done

# The top's GDS merge keeps a clashing block cell apart, where a plain read joins it
ci-gds-merge:
	$(or $(PYTHON_EXE),python3) flow/nc_core/gds_merge_test.py

# The round's update of a block master to the round's view, with its two bad views caught
ci-block-views:
	bash tests/block_views/run.sh

# Scan chain ends and order by clock leaf on toy databases, with their bad inputs caught
ci-scan-order:
	bash tests/scan_order/run.sh
