# Top-level testbench on Poppy, in four states

SIM_DIR := $(BUILD)/bench/poppy
SIM_THREADS ?= 3

.PHONY: sim

# Same sources and runs as the Verilator bench; poppy exits 1 on $error, and the bench's own verdict is its last line
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' --timescale 1ns/1ps -Itb $(BENCH_SOURCES) > $(SIM_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(if $(TEST),$(TEST),$(BENCH_RUNS)); do \
	  test=$${run%%,*}; seed=1; \
	  case $$run in *,*) seed=$${run#*,};; esac; \
	  log=$(SIM_DIR)/test=$$test,seed=$$seed.log; \
	  echo "sim: $$test, seed $$seed"; \
	  timeout 600 poppy sim -f $(SIM_DIR)/files.f --top lpu_tb --threads $(SIM_THREADS) --seed 1 \
	    +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	  grep '^FIGURE ' $$log | sed 's/^/  /'; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "  pass"; \
	  else \
	    failed=$$((failed + 1)); grep -m 5 '^ERROR' $$log | sed 's/^/  /'; echo "  FAIL, see $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
