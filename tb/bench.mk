# Reference model and testbench targets, included from the top Makefile

BENCH_DIR ?= build/bench
BENCH_PERIOD ?= 0.714
BENCH_TOP := cavern_mts_tb
BENCH_SOURCES := $(sort $(wildcard rtl/*.v)) tb/models/fakeram_256x128.v tb/cavern_mts_tb.sv
BENCH_BINARY := $(BENCH_DIR)/V$(BENCH_TOP)

# One word a run: its plusargs without the plus signs, joined by commas
BENCH_RUNS := test=workload test=random,seed=3 test=errors test=registers test=reset_core \
              test=reset_fabric test=reset_handshake test=reset_both,seed=5 test=cases \
              test=reset_random,first=both,seed=11,verilator+rand+reset+2,verilator+seed+11 \
              test=reset_random,first=core,seed=12,verilator+rand+reset+2,verilator+seed+12 \
              test=reset_random,first=fabric,seed=13,verilator+rand+reset+2,verilator+seed+13

MODEL_CASES := $(basename $(notdir $(wildcard tests/cases/*.case)))

.PHONY: model bench

model:
	@mkdir -p $(BENCH_DIR)/model
	@status=0; \
	for name in $(MODEL_CASES); do \
	  python3 model/mts_model.py tests/cases/$$name.case -o $(BENCH_DIR)/model/$$name.rows || status=1; \
	  if cmp -s tests/cases/$$name.rows $(BENCH_DIR)/model/$$name.rows; then \
	    echo "model $$name: match"; \
	  else \
	    echo "model $$name: MISMATCH"; diff tests/cases/$$name.rows $(BENCH_DIR)/model/$$name.rows | head -20; status=1; \
	  fi; \
	done; \
	exit $$status

# Uninitialised variables start at zero unless a run passes +verilator+rand+reset+2
$(BENCH_BINARY): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 --threads 1 \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o ../V$(BENCH_TOP) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Each run must end with BENCH PASS, ahead of the simulator's own closing lines
# (which start with "- "); its log and wall time stay in BENCH_DIR
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  name=$$(echo "$$run" | tr '=' '-' | tr ',' '_'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    printf 'bench %-28s pass  %5.1f s\n' "$$run" "$$seconds"; \
	  else \
	    printf 'bench %-28s FAIL  %5.1f s\n' "$$run" "$$seconds"; grep -m 5 -E 'MISMATCH|Error|error' $(BENCH_DIR)/$$name.log; status=1; \
	  fi; \
	done; \
	exit $$status
