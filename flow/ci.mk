CI_CONFIG ?= signoff/ocb.toml
CI_PLACED_DB ?= $(BUILD)/ci/global.odb

# Every step runs even after an earlier one has failed, so that one run
# reports them all. A signoff verdict of PASS, OPEN or PARTIAL exits 0.
.PHONY: ci
ci:
	@passed=0; failed=0; \
	step() { \
	  echo "== $$1"; shift; \
	  if "$$@"; then passed=$$((passed + 1)); else echo "FAILED: $$*"; failed=$$((failed + 1)); fi; \
	}; \
	step "sources and testbench" signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/signoff; \
	step "testbench at NUM_QUEUES 24" $(MAKE) --no-print-directory check-bench-queues BENCH_QUEUES=24; \
	step "release and inbound rates over seeds at NUM_QUEUES 8 and 24" $(MAKE) --no-print-directory check-rate-seeds; \
	step "release and inbound rates over seeds, self-test" $(MAKE) --no-print-directory check-rate-seeds-selftest; \
	step "replay log at a commit's edge" $(MAKE) --no-print-directory check-log-commit-edge; \
	step "replay log at a commit's edge, self-test" $(MAKE) --no-print-directory check-log-commit-edge-selftest; \
	step "placement and floorplan targets" $(MAKE) --no-print-directory ci-place; \
	step "early sign-off" signoff run $(CI_CONFIG) --early $(CI_PLACED_DB) --out $(BUILD)/ci/signoff_early; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
