# Builds and runs the bench as the sign-off does: Verilator --binary --timing, one run per test.
SHELL := /bin/bash
ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/bench
THREADS ?= 4
PERIOD_NS ?= 1.06667
# RUN_ARGS adds plusargs to every run, e.g. +verilator+rand+reset+2 +verilator+seed+1 for random
# initial flop and memory contents, as a netlist starts.
RUN_ARGS ?=
TESTS := workload tiles passes backpressure loop_filter loop_bank rst axil_rst axil load loop_random loop_short

RTL := $(ROOT)/rtl/otoro_pkg.sv $(filter-out $(ROOT)/rtl/otoro_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
MODELS := $(addprefix $(ROOT)/rtl/models/,fakeram_256x64.sv fakeregfile_128x64.sv fakeram7_64x256.sv) $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v
BENCH := $(addprefix $(ROOT)/tb/,otoro_tb_pkg.sv tb_axil_master.sv tb_axis_source.sv tb_axis_sink.sv \
  tb_stream_monitor.sv otoro_tb.sv)
BINARY := $(BUILD)/obj/otoro_tb

.PHONY: build run run-random fourstate reset-skew clean

build: $(BINARY)

$(BINARY): $(RTL) $(MODELS) $(BENCH)
	@mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	  --top-module otoro_tb -Mdir $(BUILD)/obj $(RTL) $(MODELS) $(BENCH) -o otoro_tb > $(BUILD)/build.log 2>&1 \
	  || (tail -20 $(BUILD)/build.log; exit 1)

run: $(BINARY)
	@cd $(ROOT) && status=0; for test in $(TESTS); do \
	  start=$$EPOCHREALTIME; \
	  $(BINARY) +test=$$test +period_ns=$(PERIOD_NS) $(RUN_ARGS) > $(BUILD)/run.$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/run.$$test.log | tail -n1); \
	  printf '%-13s %-11s %s s\n' $$test "$${verdict:-no verdict}" \
	    $$(awk "BEGIN { printf \"%.2f\", $$EPOCHREALTIME - $$start }"); \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Every run from three random initial states and from all ones. The memories hold no defined
# value at power-up, so a run that passes only from zeros reads a word it never wrote.
run-random: $(BINARY)
	@status=0; for start in "+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2" \
	  "+verilator+rand+reset+2 +verilator+seed+3" "+verilator+rand+reset+1"; do \
	  echo "initial state: $$start"; \
	  $(MAKE) --no-print-directory run RUN_ARGS="$$start" || status=1; \
	done; exit $$status

fourstate:
	$(ROOT)/checks/fourstate.sh --out $(BUILD)/fourstate

reset-skew:
	$(ROOT)/checks/reset_skew.sh --out $(BUILD)/reset_skew --threads $(THREADS)

clean:
	rm -rf $(BUILD)/obj
