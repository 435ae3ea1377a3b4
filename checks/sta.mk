# Flat timing, power ratios and gated-flop share of wga_top with its twelve routed tiles
STA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STA_CHECKS := $(STA_ROOT)/checks/sta

STA_TOP_NETLIST ?= $(STA_ROOT)/build/wga_top/final.v
STA_TOP_SPEF ?= $(STA_ROOT)/build/wga_top/final.spef
STA_TILE_NETLIST ?= $(STA_ROOT)/build/wga_tile/final.v
STA_TILE_SPEF ?= $(STA_ROOT)/build/wga_tile/final.spef
STA_BUILD ?= $(STA_ROOT)/build/checks/sta
STA_TOP_CLOCK ?= propagated

STA_ENV := TOP_NETLIST=$(STA_TOP_NETLIST) TOP_SPEF=$(STA_TOP_SPEF) \
	TILE_NETLIST=$(STA_TILE_NETLIST) TILE_SPEF=$(STA_TILE_SPEF) \
	STA_REPORTS=$(STA_BUILD)/reports STA_TOP_CLOCK=$(STA_TOP_CLOCK)
STA_TIME := /usr/bin/time -f 'elapsed %e s, peak memory %M kB'

STA_TIMING_RUNS := flat-timing-func-SS flat-timing-func-FF flat-timing-shift-SS flat-timing-shift-FF
.PHONY: flat-timing power-ratios gated-flops $(STA_TIMING_RUNS)

# Flat timing: setup at SS and hold at FF in both modes, one sta session each. A session
# takes about 8 GB, so two run at once. Every session runs even when one fails.
flat-timing:
	$(MAKE) -f $(STA_ROOT)/checks/sta.mk -k -j 2 $(STA_TIMING_RUNS)

$(STA_TIMING_RUNS): flat-timing-%:
	@mkdir -p $(STA_BUILD)/logs $(STA_BUILD)/reports
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	STA_MODE=$$mode STA_CORNER=$$corner $(STA_ENV) $(STA_TIME) \
	  sta -no_splash -exit $(STA_CHECKS)/flat_timing.tcl > $(STA_BUILD)/logs/flat_timing_$${mode}_$${corner}.log 2>&1; \
	status=$$?; grep -v '^Warning\|^elapsed' $(STA_BUILD)/logs/flat_timing_$${mode}_$${corner}.log | tail -2; \
	grep -q '^CHECK PASS' $(STA_BUILD)/logs/flat_timing_$${mode}_$${corner}.log && exit $$status || exit 1

# Gated-flop share, from the netlists alone
STA_GATED_FLOPS := python3 $(STA_CHECKS)/gated_flops.py --top-netlist $(STA_TOP_NETLIST) \
	--tile-netlist $(STA_TILE_NETLIST) --report $(STA_BUILD)/reports/gated_flops.txt

gated-flops:
	@mkdir -p $(STA_BUILD)/reports
	$(STA_GATED_FLOPS)

# Power: zero-delay models of the cells, the gate-level bench, three runs with their
# activity windows, then OpenSTA at TT with both levels' parasitics, which writes the power
# report (reports/power.txt) with the ratios and the gated-flop share judged against their limits
STA_POWER := $(STA_BUILD)/power
STA_SIM_SOURCES := $(STA_ROOT)/rtl/wga_pkg.sv $(STA_POWER)/asap7_cells.sv \
	$(STA_ROOT)/sim/ICGx1_ASAP7_75t_L.sv $(STA_ROOT)/sim/fakeram_256x128.sv $(STA_ROOT)/sim/fakeregfile_64x64.sv \
	$(STA_TILE_NETLIST) $(STA_TOP_NETLIST) $(STA_ROOT)/tb/wga_tb.sv $(STA_CHECKS)/power_bench.sv

# A missing netlist is a failed check, not a missing make rule
$(STA_POWER)/asap7_cells.sv: $(wildcard $(STA_TOP_NETLIST) $(STA_TILE_NETLIST)) $(STA_CHECKS)/cell_models.py $(STA_CHECKS)/liberty.py
	@mkdir -p $(@D)
	python3 $(STA_CHECKS)/cell_models.py --netlist $(STA_TOP_NETLIST) --netlist $(STA_TILE_NETLIST) \
	  --skip ICGx1_ASAP7_75t_L --skip fakeram_256x128 --skip fakeregfile_64x64 --output $@ \
	  || { echo "CHECK FAIL power-ratios: no cell models"; exit 1; }

# The build takes about 7 minutes with four jobs
STA_JOBS ?= 4
$(STA_POWER)/sim/Vwga_power_bench: $(wildcard $(STA_SIM_SOURCES)) $(STA_POWER)/asap7_cells.sv $(STA_CHECKS)/power.vlt $(STA_CHECKS)/power_main.cpp $(STA_ROOT)/checks/sta.mk
	@mkdir -p $(STA_BUILD)/logs
	rm -rf $(STA_POWER)/sim
	cd $(STA_ROOT) && $(STA_TIME) verilator --cc --exe --build -j $(STA_JOBS) --timing --timescale 1ns/1ps \
	  --coverage-toggle --coverage-underscore --coverage-max-width 2048 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module wga_power_bench $(STA_SIM_SOURCES) $(STA_CHECKS)/power.vlt $(STA_CHECKS)/power_main.cpp \
	  -Mdir $(STA_POWER)/sim > $(STA_BUILD)/logs/power_build.log 2>&1 \
	  || { tail -20 $(STA_BUILD)/logs/power_build.log; echo "CHECK FAIL power-ratios: the gate-level bench does not build"; exit 1; }

# The gated-flop share is judged in the power report, so a failing share does not stop the runs.
# Old reports are removed first so that a failed step cannot leave one behind.
power-ratios: $(STA_POWER)/sim/Vwga_power_bench
	@mkdir -p $(STA_BUILD)/logs $(STA_BUILD)/reports
	rm -f $(STA_BUILD)/reports/gated_flops.txt $(STA_BUILD)/reports/power.txt $(STA_POWER)/activity/runs.txt
	-$(STA_GATED_FLOPS)
	cd $(STA_ROOT) && python3 $(STA_CHECKS)/power_runs.py --binary $< --top-netlist $(STA_TOP_NETLIST) \
	  --tile-netlist $(STA_TILE_NETLIST) --output $(STA_POWER)/activity
	@POWER_ACTIVITY=$(STA_POWER)/activity POWER_SCOPE=dut $(STA_ENV) $(STA_TIME) \
	  sta -no_splash -exit $(STA_CHECKS)/power.tcl > $(STA_BUILD)/logs/power.log 2>&1; \
	status=$$?; grep -v '^Warning\|^elapsed\|^Command exited' $(STA_BUILD)/logs/power.log | tail -4; \
	grep -q '^CHECK PASS' $(STA_BUILD)/logs/power.log && exit $$status || exit 1
