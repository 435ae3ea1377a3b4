# wga_tile implementation: ORFS synthesis, then the project's own OpenROAD stages

TILE_BUILD ?= build/wga_tile
TILE_PACKAGE ?= rtl/wga_pkg.sv
TILE_RTL = $(TILE_PACKAGE) $(sort $(wildcard rtl/wga_tile*.sv)) rtl/wga_clock_gate.sv
# The views' SDC is read only by the views stage
TILE_SDC = $(filter-out %.views.sdc,$(wildcard flow/constraints/wga_tile*.sdc))
TILE_VIEWS_SDC = flow/constraints/wga_tile.views.sdc
TILE_SYNTH_SDC = flow/constraints/wga_tile.sdc flow/constraints/wga_tile.func.sdc
TILE_COMMON = $(wildcard flow/common/*.tcl)
TILE_THREADS = 4

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command
# line. DFFHQx4 has no scan twin, which leaves flops to DFFHQN and so to SDFH.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TILE_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
  WORK_HOME=$(abspath $(TILE_BUILD))/orfs \
  TILE_PACKAGE=$(abspath $(TILE_PACKAGE)) \
  DONT_USE_CELLS='$(TILE_DONT_USE)' \
  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)

TILE_OPENROAD = TILE_BUILD=$(TILE_BUILD) /usr/bin/time -f 'elapsed %e s, peak memory %M kB' \
  openroad -no_init -threads $(TILE_THREADS) -exit

# A stage's stamp holds a hash of its input files' contents and settings, without
# their paths, so that a build folder can be moved. It is rewritten only when the
# hash changes, so a stage is redone for content, never for dates.
define tile_stamp
	@mkdir -p $(@D) $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: tile-synth tile-floorplan tile-place tile-grt tile-synth-lanes16
.PHONY: tile-cts tile-route tile-eco tile-final tile-views
tile-synth: $(TILE_BUILD)/synth.odb
tile-floorplan: $(TILE_BUILD)/floorplan.odb
tile-place: $(TILE_BUILD)/place.odb
tile-grt: $(TILE_BUILD)/grt.odb
tile-cts: $(TILE_BUILD)/cts.odb
tile-route: $(TILE_BUILD)/route.odb
tile-eco: $(TILE_BUILD)/eco.odb
tile-final: $(TILE_BUILD)/final.gds
tile-views: $(TILE_BUILD)/views/wga_tile.lef

$(TILE_BUILD)/synth.stamp: FORCE
	$(call tile_stamp,$(TILE_RTL) flow/tile/config.mk flow/tile/synth.tcl $(TILE_COMMON) $(TILE_SYNTH_SDC),$(TILE_DONT_USE) $(TILE_THREADS) $(shell yosys -V))

$(TILE_BUILD)/synth.odb: $(TILE_BUILD)/synth.stamp
	$(TILE_ORFS) clean_synth > $(TILE_BUILD)/logs/synth_orfs.log 2>&1
	$(TILE_ORFS) $(abspath $(TILE_BUILD))/orfs/results/asap7/wga_tile/base/1_2_yosys.v >> $(TILE_BUILD)/logs/synth_orfs.log 2>&1
	$(TILE_OPENROAD) flow/tile/synth.tcl > $(TILE_BUILD)/logs/synth.log 2>&1

$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/synth.odb FORCE
	$(call tile_stamp,$< flow/tile/floorplan.tcl $(TILE_COMMON),$(TILE_THREADS))

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.stamp
	$(TILE_OPENROAD) flow/tile/floorplan.tcl > $(TILE_BUILD)/logs/floorplan.log 2>&1

$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/floorplan.odb FORCE
	$(call tile_stamp,$< flow/tile/place.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_THREADS))

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.stamp
	$(TILE_OPENROAD) flow/tile/place.tcl > $(TILE_BUILD)/logs/place.log 2>&1

$(TILE_BUILD)/grt.stamp: $(TILE_BUILD)/place.odb FORCE
	$(call tile_stamp,$< flow/tile/grt.tcl flow/tile/images.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_THREADS))

$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/grt.stamp
	$(TILE_OPENROAD) flow/tile/grt.tcl > $(TILE_BUILD)/logs/grt.log 2>&1
	sed -n '/Final congestion report/,/^Total/p' $(TILE_BUILD)/logs/grt.log > $(TILE_BUILD)/reports/grt_overflow.txt
	grep -q '^Total' $(TILE_BUILD)/reports/grt_overflow.txt
	QT_QPA_PLATFORM=offscreen $(TILE_OPENROAD) -gui flow/tile/images.tcl > $(TILE_BUILD)/logs/images.log 2>&1

$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/place.odb FORCE
	$(call tile_stamp,$< flow/tile/cts.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_THREADS))

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.stamp
	$(TILE_OPENROAD) flow/tile/cts.tcl > $(TILE_BUILD)/logs/cts.log 2>&1

# Detailed routing runs on 8 threads in the route stage and on 6 in the ECO
$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/cts.odb FORCE
	$(call tile_stamp,$< flow/tile/route.tcl $(TILE_COMMON) $(TILE_SDC),8)

$(TILE_BUILD)/route.odb: private TILE_THREADS = 8
$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.stamp
	$(TILE_OPENROAD) flow/tile/route.tcl > $(TILE_BUILD)/logs/route.log 2>&1

$(TILE_BUILD)/eco.stamp: $(TILE_BUILD)/route.odb FORCE
	$(call tile_stamp,$< $(TILE_BUILD)/route.spef flow/tile/eco.tcl flow/tile/setup_swaps.tcl $(TILE_COMMON) $(TILE_SDC),6)

$(TILE_BUILD)/eco.odb: private TILE_THREADS = 6
$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/eco.stamp
	$(TILE_OPENROAD) flow/tile/eco.tcl > $(TILE_BUILD)/logs/eco.log 2>&1

$(TILE_BUILD)/final.stamp: $(TILE_BUILD)/eco.odb FORCE
	$(call tile_stamp,$< $(TILE_BUILD)/eco.spef flow/tile/final.tcl flow/tile/supply_pins.tcl flow/tile/setup_swaps.tcl $(TILE_COMMON) $(TILE_SDC),$(TILE_THREADS) $(shell klayout -v))

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.stamp
	$(TILE_OPENROAD) flow/tile/final.tcl > $(TILE_BUILD)/logs/final.log 2>&1

# Each corner's timing model comes from a session of its own
$(TILE_BUILD)/views.stamp: $(TILE_BUILD)/final.gds FORCE
	$(call tile_stamp,$< $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef flow/tile/views.tcl $(TILE_COMMON) $(TILE_VIEWS_SDC),$(TILE_THREADS))

$(TILE_BUILD)/views/wga_tile.lef: $(TILE_BUILD)/views.stamp
	@mkdir -p $(@D)
	for corner in slow fast typical; do \
	  TILE_CORNER=$$corner $(TILE_OPENROAD) flow/tile/views.tcl > $(TILE_BUILD)/logs/views_$$corner.log 2>&1 || exit 1; \
	done

# The clock insertion model against the clk pin's transition, for the top's clock trim;
# each corner in a session of its own
TILE_CLOCK_MODELS = $(foreach corner,slow fast typical,$(TILE_BUILD)/views/wga_tile_$(corner).clock)
tile-views: $(TILE_CLOCK_MODELS)

$(TILE_BUILD)/clock_model.stamp: $(TILE_BUILD)/final.gds FORCE
	$(call tile_stamp,$< $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef flow/tile/clock_model.tcl $(TILE_COMMON) $(TILE_VIEWS_SDC),$(TILE_THREADS))

$(TILE_CLOCK_MODELS) &: $(TILE_BUILD)/clock_model.stamp
	@mkdir -p $(TILE_BUILD)/views
	for corner in slow fast typical; do \
	  TILE_CORNER=$$corner $(TILE_OPENROAD) flow/tile/clock_model.tcl > $(TILE_BUILD)/logs/clock_model_$$corner.log 2>&1 || exit 1; \
	done

# The sizing option: synthesis alone, from a copy of the package with LANES = 16
build/wga_tile_lanes16/wga_pkg.sv: rtl/wga_pkg.sv
	@mkdir -p $(@D)
	sed 's/localparam int LANES = 32;/localparam int LANES = 16;/' $< > $@
	grep -q 'LANES = 16;' $@

tile-synth-lanes16: build/wga_tile_lanes16/wga_pkg.sv
	$(MAKE) tile-synth TILE_BUILD=build/wga_tile_lanes16 TILE_PACKAGE=$<
