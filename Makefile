# Implementation flows of both levels, run from the project's root

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

include flow/tile/tile.mk
-include flow/top/top.mk

# Placed tile abstract for the top's trial floorplan and placement
TILE_BUILD ?= build/wga_tile
.PHONY: tile-abstract
tile-abstract: $(TILE_BUILD)/wga_tile.lef

$(TILE_BUILD)/wga_tile.lef: $(TILE_BUILD)/place.odb flow/tile/abstract.tcl
	TILE_BUILD=$(TILE_BUILD) openroad -no_init -no_splash -threads 4 -exit flow/tile/abstract.tcl > $(TILE_BUILD)/logs/abstract.log 2>&1
