FLOW_HOME ?= /opt/orfs/flow
RTL_DIR ?= rtl
BENCH_DIR ?= build/bench_long
BENCH_THREADS = 2
KIT_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
# the RTL before rows past 65535 were dropped
UNMENDED = 5db00c1
UNMENDED_DIR = build/unmended

# the design's files from design.json, with its RTL taken from RTL_DIR
design_list = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design$(1)))')
bench_sources = $(patsubst rtl/%,$(RTL_DIR)/%,$(call design_list,["files"])) $(call design_list,["bench"]["files"])

# The sign-off's bench build, with the kit's cell models in place of its
# generated ones. Verilator ignores their specify blocks, so they have no
# delays, and it builds again only when a file that it read has changed.
VERILATOR_BENCH = verilator --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --cc --main --exe --build -j $(BENCH_THREADS) --top-module mbalen_rc_tb \
  -o bench --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"

.PHONY: bench-last-band bench-last-band-unmended

# The case drains a whole swath, about 1.34 million core cycles. The run
# passes when the bench's last line is BENCH PASS.
bench-last-band:
	@test -n "$(KIT_CELLS)" || { echo "no asap7sc7p5t_*_RVT_*.v cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --Mdir $(BENCH_DIR)/obj -I$(RTL_DIR) -Itb -Imodel/macros $(KIT_CELLS) $(bench_sources) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }
	$(BENCH_DIR)/obj/bench +verilator+seed+1 +test=last_band +period_ns=1 > $(BENCH_DIR)/last_band.log 2>&1; \
	grep -v '^- ' $(BENCH_DIR)/last_band.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { grep -E '^(ERROR|BENCH)' $(BENCH_DIR)/last_band.log | head -n 30; exit 1; }
	@grep -E '^(summary|BENCH)' $(BENCH_DIR)/last_band.log

# The same test on the RTL of $(UNMENDED) must fail, with the rows past
# 65535 in the next swath's first tile-row (tile-row 4096 of the epoch).
bench-last-band-unmended:
	@rm -rf $(UNMENDED_DIR)/rtl $(UNMENDED_DIR)/rtl.tar $(UNMENDED_DIR)/bench/last_band.log
	@mkdir -p $(UNMENDED_DIR)
	git archive -o $(UNMENDED_DIR)/rtl.tar $(UNMENDED) rtl
	tar -x -f $(UNMENDED_DIR)/rtl.tar -C $(UNMENDED_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-last-band RTL_DIR=$(UNMENDED_DIR)/rtl \
	    BENCH_DIR=$(UNMENDED_DIR)/bench; then \
	  echo "last_band passed on the RTL of $(UNMENDED)"; exit 1; \
	fi
	@grep -q '^ERROR .*: tile-row 4096 swath row [0-9]* column 139: expected 0, seen 17 ' $(UNMENDED_DIR)/bench/last_band.log \
	  || { echo "last_band failed on the RTL of $(UNMENDED) but not on the wrapped rows"; exit 1; }
	@echo "last_band failed on the RTL of $(UNMENDED), as it must"
