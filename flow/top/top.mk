# wga_top implementation: ORFS synthesis, then the project's own OpenROAD stages
TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_FLOW := $(TOP_ROOT)/flow/top

TOP_BUILD ?= $(TOP_ROOT)/build/wga_top
# The routed tile's views. The placed abstract (build/wga_tile/wga_tile.lef and .lib)
# still serves through placement when the views are not built.
TOP_TILE_VIEWS ?= $(TOP_ROOT)/build/wga_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/wga_tile.lef
TOP_TILE_LIB ?= $(TOP_TILE_VIEWS)/wga_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/wga_tile_fast.lib
TOP_TILE_TYPICAL_LIB ?= $(TOP_TILE_VIEWS)/wga_tile_typical.lib
# The tile's clock insertion against its clk pin's transition, for the clock trim and the ECO
TOP_TILE_CLOCK_SLOW ?= $(TOP_TILE_VIEWS)/wga_tile_slow.clock
TOP_TILE_CLOCK_FAST ?= $(TOP_TILE_VIEWS)/wga_tile_fast.clock
TOP_TILE_GDS ?= $(TOP_ROOT)/build/wga_tile/final.gds
# Each tile's power for the top's own drop analysis, equal to the tile's sign-off figure (26.211 mW, release 1.2 tile)
TOP_TILE_POWER_MW ?= 26.21
TOP_FUNC_SDC ?= $(TOP_ROOT)/flow/constraints/wga_top.func.sdc
TOP_FLOW_SDC ?= $(TOP_ROOT)/flow/constraints/wga_top.flow.sdc
# The views' SDC is read only by the hand-off views
TOP_SDC ?= $(sort $(filter-out %.views.sdc,$(wildcard $(TOP_ROOT)/flow/constraints/wga_top*.sdc)))
TOP_RTL ?= $(TOP_ROOT)/rtl/wga_pkg.sv $(sort $(wildcard $(TOP_ROOT)/rtl/wga_top*.sv)) \
	$(TOP_ROOT)/rtl/wga_result_mem.sv $(TOP_ROOT)/rtl/wga_history_mem.sv $(TOP_ROOT)/rtl/wga_clock_gate.sv
TOP_COMMON ?= $(sort $(wildcard $(TOP_ROOT)/flow/common/*.tcl))
TOP_THREADS ?= 4
TOP_ROUTE_THREADS ?= 12
# 1 lets the ECO stage add repeaters and delay cells, which need an incremental route; 0 keeps it
# to Vt swaps (see flow/top/eco.tcl)
TOP_ECO_CELLS ?= 0

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ENV = QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP_BUILD) FUNC_SDC=$(TOP_FUNC_SDC) FLOW_SDC=$(TOP_FLOW_SDC) \
	TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) TILE_TYPICAL_LIB=$(TOP_TILE_TYPICAL_LIB) TILE_GDS=$(TOP_TILE_GDS) \
	TILE_CLOCK_SLOW=$(TOP_TILE_CLOCK_SLOW) TILE_CLOCK_FAST=$(TOP_TILE_CLOCK_FAST) \
	TILE_POWER_MW=$(TOP_TILE_POWER_MW) TOP_THREADS=$(TOP_THREADS) TOP_ECO_CELLS=$(TOP_ECO_CELLS)
TOP_TIME := /usr/bin/time -f 'elapsed %e s, peak memory %M kB'
TOP_ORFS := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
	WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) \
	VERILOG_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_FUNC_SDC) \
	TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_OPENROAD = cd $(TOP_ROOT) && $(TOP_ENV) $(TOP_TIME) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: top-synth top-floorplan top-place top-grt top-cts top-groute top-regroute top-route top-trim top-eco top-final top-force-stamps top-tree-correlation
top-synth: $(TOP_BUILD)/synth.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-grt: $(TOP_BUILD)/grt.odb
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-regroute: $(TOP_BUILD)/regroute.odb
top-route: $(TOP_BUILD)/route.odb
top-trim: $(TOP_BUILD)/trim.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.gds

# A stage runs again when the content of its inputs changes, not their dates: each stamp
# holds the inputs' checksums and is rewritten only when they differ.
define top_stamp
$(TOP_BUILD)/stamps/$(1): $(2) top-force-stamps
	@mkdir -p $$(@D) $(TOP_BUILD)/logs
	@{ sha256sum $(2) && echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call top_stamp,synth,$(TOP_FLOW)/config.mk $(TOP_FLOW)/synth.tcl $(TOP_FLOW)/setup.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_COMMON) $(TOP_TILE_LEF) $(TOP_TILE_LIB),$(TOP_DONT_USE)))
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/synth.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB)))
$(eval $(call top_stamp,place,$(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB)))
$(eval $(call top_stamp,grt,$(TOP_BUILD)/place.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/picture.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB)))
$(eval $(call top_stamp,cts,$(TOP_BUILD)/place.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/tree.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB)))
$(eval $(call top_stamp,groute,$(TOP_BUILD)/cts.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/tree.tcl $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/flatfix.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_CLOCK_SLOW) $(TOP_TILE_CLOCK_FAST)))
$(eval $(call top_stamp,regroute,$(TOP_BUILD)/groute.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/tree.tcl $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/flatfix.tcl $(TOP_FLOW)/regroute.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_CLOCK_SLOW) $(TOP_TILE_CLOCK_FAST)))
$(eval $(call top_stamp,route,$(TOP_BUILD)/regroute.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/route.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB),$(TOP_ROUTE_THREADS)))
$(eval $(call top_stamp,trim,$(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/trim.tcl $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/tree.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_CLOCK_SLOW) $(TOP_TILE_CLOCK_FAST),$(TOP_ROUTE_THREADS)))
$(eval $(call top_stamp,eco,$(TOP_BUILD)/trim.odb $(TOP_BUILD)/trim.spef $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/incremental.tcl $(TOP_FLOW)/tree.tcl $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/flatfix.tcl $(TOP_FLOW)/clock_trades.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_CLOCK_SLOW) $(TOP_TILE_CLOCK_FAST),$(TOP_ROUTE_THREADS) new cells $(TOP_ECO_CELLS)))
$(eval $(call top_stamp,final,$(TOP_BUILD)/eco.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/final.tcl $(TOP_FLOW)/corner_timing.tcl $(TOP_FLOW)/picture.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_GDS),$(TOP_TILE_POWER_MW)))

$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/stamps/synth
	rm -f $@
	mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) clean_synth > $(TOP_BUILD)/logs/synth_orfs.log 2>&1
	$(TOP_TIME) $(TOP_ORFS) $(TOP_BUILD)/orfs/results/asap7/wga_top/base/1_2_yosys.v >> $(TOP_BUILD)/logs/synth_orfs.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/synth_orfs.log; exit 1; }
	$(TOP_OPENROAD) $(TOP_FLOW)/synth.tcl > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/synth.log

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/place.odb $(TOP_BUILD)/grt.odb $(TOP_BUILD)/cts.odb $(TOP_BUILD)/groute.odb $(TOP_BUILD)/regroute.odb $(TOP_BUILD)/route.odb $(TOP_BUILD)/trim.odb $(TOP_BUILD)/eco.odb: $(TOP_BUILD)/%.odb: $(TOP_BUILD)/stamps/%
	rm -f $@
	$(TOP_OPENROAD) $(TOP_FLOW)/$*.tcl > $(TOP_BUILD)/logs/$*.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$*.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/$*.log
	@test -f $@

# Each stage's thread count is pinned, since a stage's result can depend on it: detailed
# routing and its neighbours take more threads than the tree and global-route stages, and
# synthesis, floorplan and placement take the eight that they ran with in the fourth run.
# 'private' keeps a stage's count from passing to the stages that it needs, which a plain
# target variable does (synthesis, floorplan and placement of the fourth run took eight that way).
$(TOP_BUILD)/synth.odb $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/place.odb: private TOP_THREADS = 8
$(TOP_BUILD)/route.odb $(TOP_BUILD)/trim.odb $(TOP_BUILD)/eco.odb: private TOP_THREADS = $(TOP_ROUTE_THREADS)

# The tree stage's correlation offset, measured on the routed top (flow/top/tree_correlation.tcl)
top-tree-correlation: $(TOP_BUILD)/route.odb
	$(TOP_OPENROAD) $(TOP_FLOW)/tree_correlation.tcl > $(TOP_BUILD)/logs/tree_correlation.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/tree_correlation.log; exit 1; }
	@cat $(TOP_BUILD)/reports/tree_correlation.txt

# The trim stage writes its SPEF beside its database
$(TOP_BUILD)/trim.spef: $(TOP_BUILD)/trim.odb
	@test -f $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/final
	rm -f $@
	$(TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/logs/final.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/final.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/final.log
	@test -f $@
	for corner in SS FF TT; do \
	  export TOP_CORNER=$$corner; $(TOP_OPENROAD) $(TOP_FLOW)/corner_timing.tcl > $(TOP_BUILD)/logs/final_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/final_$$corner.log; exit 1; }; \
	  tail -1 $(TOP_BUILD)/logs/final_$$corner.log; \
	done
