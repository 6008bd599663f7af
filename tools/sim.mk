TB_BLOCK ?= dsce
TB_TOP ?= dsce_tb
TB_PERIOD_NS ?= 0.941
TB_SEED ?= 1

# dsce_1k is the same RTL built with DSCE_1K. The bench of record reaches it
# through a shell named dsce and leaves out its two runs wider than 1,024
# pixels (width2048 and link).
ifeq ($(TB_BLOCK),dsce_1k)
TB_DEFINES := -DDSCE_1K
TB_MODELS := verif/models/fakeram7_128x64.sv tests/dsce_1k_as_dsce.sv
TB_DIR ?= build/tb_1k/$(TB_TOP)
TB_RUNS_dsce_tb := workload bpp6 width64 flat noisy b2b core_reset cfg_reset errors regs
else ifeq ($(TB_BLOCK),dsce)
TB_DEFINES :=
TB_MODELS :=
TB_DIR ?= $(if $(filter dsce_tb,$(TB_TOP)),build/tb,build/tb/$(TB_TOP))
TB_RUNS_dsce_tb := workload bpp6 width2048 width64 flat noisy link b2b core_reset cfg_reset errors regs
else
$(error TB_BLOCK is dsce or dsce_1k, not $(TB_BLOCK))
endif

# the second bench and the derivative's own bench, each its own top
TB_RUNS_dsce_extra_tb := cuts ties
TB_RUNS_dsce_1k_tb := w1024 widths too_wide mid_write edge core_reset max_width
TB_BENCH_dsce_extra_tb := tests/dsce_extra_tb.sv
TB_BENCH_dsce_1k_tb := tests/dsce_1k_tb.sv
TB_RUNS ?= $(TB_RUNS_$(TB_TOP))

TB_SOURCES = rtl/dsce_pkg.sv $(filter-out rtl/dsce_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
             $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tb/models/*.v)) $(TB_MODELS) $(TB_BENCH_$(TB_TOP))
TB_BINARY = $(TB_DIR)/verilator/V$(TB_TOP)

# a run passes with exit status 0, BENCH PASS as its last verdict and no error message
define tb_judge
	@pass=0; fail=0; \
	for run in $(TB_RUNS); do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$run.log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && [ "$$(cat $(1)/$$run.rc)" = 0 ] \
	     && ! grep -qE 'BENCH FAIL|%Error|%Fatal|^ERROR' $(1)/$$run.log; then \
	    pass=$$((pass + 1)); echo "$$run: pass"; \
	  else \
	    fail=$$((fail + 1)); echo "$$run: FAIL $$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|^ERROR|error:' $(1)/$$run.log)"; \
	  fi; \
	done; \
	echo "bench: $$pass passed, $$fail failed"; \
	test $$fail -eq 0
endef

$(TB_BINARY): $(TB_SOURCES)
	mkdir -p $(TB_DIR)/verilator
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal \
	  --x-initial unique --x-assign unique $(TB_DEFINES) \
	  --top-module $(TB_TOP) -Irtl --Mdir $(TB_DIR)/verilator -o V$(TB_TOP) \
	  $(TB_SOURCES) > $(TB_DIR)/verilator.log 2>&1 || (tail -n 40 $(TB_DIR)/verilator.log; exit 1)

.PHONY: tb tb-verilator tb-verilator-random tb-simulator

tb: tb-verilator tb-verilator-random tb-simulator

# the assertions read the synchronized reset, which a random start leaves
# random for two cycles, so the runs with assertions start from zeros
tb-verilator: $(TB_BINARY)
	mkdir -p $(TB_DIR)/verilator-runs
	for run in $(TB_RUNS); do \
	  timeout 120 $(TB_BINARY) +test=$$run +verilator+rand+reset+0 \
	    +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/verilator-runs/$$run.log 2>&1; \
	  echo $$? > $(TB_DIR)/verilator-runs/$$run.rc; \
	done
	$(call tb_judge,$(TB_DIR)/verilator-runs)

tb-verilator-random: $(TB_BINARY)
	mkdir -p $(TB_DIR)/verilator-random-runs
	for run in $(TB_RUNS); do \
	  timeout 120 $(TB_BINARY) +test=$$run +verilator+noassert +verilator+rand+reset+2 \
	    +verilator+seed+$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/verilator-random-runs/$$run.log 2>&1; \
	  echo $$? > $(TB_DIR)/verilator-random-runs/$$run.rc; \
	done
	$(call tb_judge,$(TB_DIR)/verilator-random-runs)

tb-simulator: $(TB_SOURCES)
	mkdir -p $(TB_DIR)/poppy-runs
	printf '%s\n' $(TB_SOURCES) > $(TB_DIR)/poppy-runs/files.f
	for run in $(TB_RUNS); do \
	  timeout 600 poppy sim --threads 1 --build-threads 4 -f $(TB_DIR)/poppy-runs/files.f -Irtl $(TB_DEFINES) --top $(TB_TOP) --timescale 1ns/1ps \
	    --seed $(TB_SEED) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/poppy-runs/$$run.log 2>&1; \
	  echo $$? > $(TB_DIR)/poppy-runs/$$run.rc; \
	done
	$(call tb_judge,$(TB_DIR)/poppy-runs)
