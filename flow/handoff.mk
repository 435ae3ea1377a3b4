# wga_top hand-off views, from the final databases of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= $(TOP_BUILD)
HANDOFF_TILE ?= $(TILE_BUILD)
# Stages brought up to date first. A run from a saved database sets this empty.
HANDOFF_UPSTREAM ?= tile-views top-final
HANDOFF_THREADS = 4
HANDOFF_TIME = /usr/bin/time -f 'elapsed %e s, peak memory %M kB'
HANDOFF_SDC = wga_top.func.sdc wga_top.shift.sdc wga_top.sdc

HANDOFF_MODELS = $(foreach corner,slow fast typical,$(HANDOFF_DIR)/wga_top_$(corner).lib)
HANDOFF_COPIES = $(addprefix $(HANDOFF_DIR)/,wga_top.gds wga_top.v wga_top.spef wga_tile.v wga_tile.spef \
	wga_tile_slow.lib wga_tile_fast.lib wga_tile_typical.lib $(addprefix sdc/,$(HANDOFF_SDC)))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/wga_top.lef $(HANDOFF_MODELS) $(HANDOFF_COPIES)
	@mkdir -p $(HANDOFF_DIR)/logs
	printf '%s\n' 'module handoff_test (clk, w_valid, w_ready, e_valid, e_ready);' \
	  '  input clk, w_valid, e_ready;' '  output w_ready, e_valid;' \
	  '  wga_top u_top (.clk(clk), .w_valid(w_valid), .w_ready(w_ready), .e_valid(e_valid), .e_ready(e_ready));' \
	  'endmodule' > $(HANDOFF_DIR)/logs/handoff_test.v
	VIEWS_DIR=$(HANDOFF_DIR) TEST_VERILOG=$(HANDOFF_DIR)/logs/handoff_test.v $(HANDOFF_TIME) \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/read_views.tcl \
	  > $(HANDOFF_DIR)/logs/read_views.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/read_views.log; exit 1; }
	@tail -2 $(HANDOFF_DIR)/logs/read_views.log
	$(HANDOFF_TIME) klayout -zz -rd gds=$(HANDOFF_DIR)/wga_top.gds -rd lef=$(HANDOFF_DIR)/wga_top.lef -r flow/handoff/read_gds.py \
	  > $(HANDOFF_DIR)/logs/read_gds.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/read_gds.log; exit 1; }
	@tail -2 $(HANDOFF_DIR)/logs/read_gds.log
	for mode in func shift; do \
	  VIEWS_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode $(HANDOFF_TIME) \
	    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/read_netlist.tcl \
	    > $(HANDOFF_DIR)/logs/read_netlist_$$mode.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/read_netlist_$$mode.log; exit 1; }; \
	  tail -2 $(HANDOFF_DIR)/logs/read_netlist_$$mode.log; \
	done
	for mode in func shift; do \
	  VIEWS_DIR=$(HANDOFF_DIR) TILE_SDC=flow/constraints/wga_tile.$$mode.sdc $(HANDOFF_TIME) \
	    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/read_tile_netlist.tcl \
	    > $(HANDOFF_DIR)/logs/read_tile_netlist_$$mode.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/read_tile_netlist_$$mode.log; exit 1; }; \
	  tail -2 $(HANDOFF_DIR)/logs/read_tile_netlist_$$mode.log; \
	done

# Timing models and abstract
# Each corner's model comes from a session of its own, and the LEF from the last one.
$(HANDOFF_DIR)/wga_top.lef $(HANDOFF_MODELS) &: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef \
	$(foreach corner,slow fast typical,$(HANDOFF_TILE)/views/wga_tile_$(corner).lib) \
	flow/top/views.tcl flow/constraints/wga_top.views.sdc flow/common/kit.tcl | $(HANDOFF_UPSTREAM)
	@mkdir -p $(HANDOFF_DIR)/logs
	for corner in slow fast typical; do \
	  TOP_BUILD=$(HANDOFF_TOP) TILE_VIEWS=$(HANDOFF_TILE)/views VIEWS_DIR=$(HANDOFF_DIR) TOP_CORNER=$$corner $(HANDOFF_TIME) \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/top/views.tcl \
	    > $(HANDOFF_DIR)/logs/views_$$corner.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/views_$$corner.log; exit 1; }; \
	  tail -1 $(HANDOFF_DIR)/logs/views_$$corner.log; \
	done

# Copies
$(HANDOFF_DIR)/wga_top.%: $(HANDOFF_TOP)/final.% | $(HANDOFF_UPSTREAM)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/wga_tile.%: $(HANDOFF_TILE)/final.% | $(HANDOFF_UPSTREAM)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/wga_tile_%.lib: $(HANDOFF_TILE)/views/wga_tile_%.lib | $(HANDOFF_UPSTREAM)
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/sdc/%.sdc: flow/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
