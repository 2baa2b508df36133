BENCH_DIR    ?= build/tb
BENCH_TESTS  ?= workload registers_tables slots cadence reset_clk reset_ahb reset_write tracker startup overflow restart
PDK_ROOT     ?= /opt/pdk
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_MODELS := $(foreach m,256x48 256x32 256x16 256x64 64x64,$(SRAM_DIR)/RM_IHPSG13_1P_$(m)_c2_bm_bist.v) \
                $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CELL_DIR)/sg13g2_stdcell.v $(CELL_DIR)/sg13g2_udp.v
BENCH_SOURCES := tb/mcr_tb_pkg.sv $(wildcard rtl/*.sv) tb/meuse_mcr_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/meuse_mcr_tb

$(BENCH_DIR)/meuse_mcr_tb: $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --output-split 20000 \
	  --timescale 1ns/1ps +define+FUNCTIONAL -Itb \
	  --top-module meuse_mcr_tb --Mdir $(BENCH_DIR)/obj -o ../meuse_mcr_tb \
	  $(BENCH_MODELS) $(BENCH_SOURCES)

bench: bench-build
	@status=0; for t in $(BENCH_TESTS); do \
	  $(BENCH_DIR)/meuse_mcr_tb +test=$$t +period_ns=7.102 > $(BENCH_DIR)/$$t.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$t.log | tail -n 1); \
	  printf '%-18s %-11s %s\n' $$t "$$last" "$$(grep -c 'CHECK FAIL' $(BENCH_DIR)/$$t.log) failed checks"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status
