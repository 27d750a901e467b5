# BENCH
BENCH_DIR := build/tb
BENCH_BIN := $(BENCH_DIR)/obj/tbs_tb
BENCH_CPUS ?=
BENCH_PIN := $(if $(BENCH_CPUS),taskset -c $(BENCH_CPUS))
BENCH_JSON := python3 -c 'import json, sys; d = json.load(open("$(FLOW_DESIGN_JSON)")); print(*eval(sys.argv[1]), sep="\n")'

BENCH_RTL = $(shell $(BENCH_JSON) 'd["files"]')
BENCH_SOURCES = $(shell $(BENCH_JSON) 'd["bench"]["files"]')
BENCH_PERIOD = $(shell $(BENCH_JSON) '[d["clocks"][0]["period_ns"]]')

# Kit SRAM models and a behavioural clock gate stand in for the cells that the
# sign-off tool supplies itself.
BENCH_SRAM_MODELS := \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench bench-one

$(BENCH_BIN): $(FLOW_DESIGN_JSON) $(BENCH_RTL) $(BENCH_SOURCES) tb/sg13g2_slgcp_1.v
	@test -n "$(strip $(BENCH_RTL))" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(BENCH_DIR)
	$(BENCH_PIN) verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL --top-module tbs_tb --Mdir $(BENCH_DIR)/obj -o tbs_tb \
		$(BENCH_RTL) $(BENCH_SOURCES) tb/sg13g2_slgcp_1.v $(BENCH_SRAM_MODELS)

# A run passes when its last line, Verilator's own closing lines aside, is
# BENCH PASS and nothing reports a failure.
define bench_run
	name=$$(echo "$(1)" | sed 's/^+//; s/ +/,/g'); \
	log=$(BENCH_DIR)/runs/$$name.log; \
	start=$$(date +%s.%N); \
	$(BENCH_PIN) $(BENCH_BIN) $(1) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	   ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
		printf '%-22s PASS %6.2f s  %s\n' $$name $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	else \
		printf '%-22s FAIL %6.2f s  %s\n' $$name $$seconds "$$(grep -m 1 -E 'BENCH FAIL|%Error' $$log)"; \
		false; \
	fi
endef

bench: $(BENCH_BIN)
	mkdir -p $(BENCH_DIR)/runs
	@failed=0; \
	while read -r args; do \
		( $(call bench_run,$$args) ) || failed=1; \
	done < <($(BENCH_JSON) 'd["bench"]["plusargs"]'); \
	exit $$failed

bench-one: $(BENCH_BIN)
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name"; exit 1; }
	mkdir -p $(BENCH_DIR)/runs
	@$(call bench_run,+test=$(TEST))
