# Implementation flows of both levels, run from the project's root

.PHONY: FORCE
.DELETE_ON_ERROR:
FORCE:

include flow/tile/tile.mk
-include flow/top/top.mk
include flow/handoff.mk
include checks/checks.mk
include checks/sta.mk

# Placed tile abstract for the top's trial floorplan and placement
TILE_BUILD ?= build/wga_tile
.PHONY: tile-abstract
tile-abstract: $(TILE_BUILD)/wga_tile.lef

$(TILE_BUILD)/wga_tile.lef: $(TILE_BUILD)/place.odb flow/tile/abstract.tcl
	for corner in SS FF TT; do \
	  TILE_BUILD=$(TILE_BUILD) ABSTRACT_CORNER=$$corner openroad -no_init -no_splash -threads 4 -exit flow/tile/abstract.tcl \
	    > $(TILE_BUILD)/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

# Landing checks (the README's test command): model and vectors, benches and
# mutants at both levels, the tile through global placement with its targets,
# and the early sign-off of both levels
.PHONY: ci model-check function-check tile-targets early-check
ci: model-check function-check tile-targets early-check

model-check:
	python3 -m pytest -q tests/test_model.py
	python3 tests/check_cases.py

function-check:
	signoff run signoff/wga_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile_function -j 4
	signoff run signoff/wga_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function -j 4

tile-targets: $(TILE_BUILD)/place.odb
	TARGETS_DB=$< openroad -no_init -no_splash -exit flow/tile/targets.tcl

early-check: $(TILE_BUILD)/place.odb $(TILE_BUILD)/wga_tile.lef
	$(MAKE) top-synth TOP_TILE_LEF=$(abspath $(TILE_BUILD))/wga_tile.lef TOP_TILE_LIB=$(abspath $(TILE_BUILD))/wga_tile.lib TOP_TILE_FAST_LIB=$(abspath $(TILE_BUILD))/wga_tile_fast.lib
	signoff run signoff/wga_tile.toml --early $(TILE_BUILD)/place.odb --out build/ci/tile_early -j 4
	signoff run signoff/wga_top.toml --early build/wga_top/synth.v --out build/ci/top_early -j 4 \
	  -D tile_slow_lib=$(TILE_BUILD)/wga_tile.lib -D tile_fast_lib=$(TILE_BUILD)/wga_tile_fast.lib \
	  -D tile_typical_lib=$(TILE_BUILD)/wga_tile_typical.lib

# Full build and sign-off from a clean checkout: both levels to GDS, the sign-off command at
# each level, then the project's own checks. The tile's sign-off runs beside the top's flow once
# the tile's views are built, and the own checks that read only the final databases run beside
# the top's sign-off (together about an hour and a half); the summed drop reads both sign-off
# reports and runs last. Every step runs even after a failure, and the target fails if any did.
SIGNOFF_BESIDE = $(filter-out check-ir-sum,$(OWN_CHECKS)) gated-flops flat-timing power-ratios
.PHONY: signoff signoff-tile signoff-top
signoff:
	@failed=""; mkdir -p build/logs; \
	$(MAKE) --no-print-directory tile-views || failed="$$failed tile-views"; \
	( $(MAKE) --no-print-directory signoff-tile > build/logs/signoff-tile.log 2>&1; echo $$? > build/logs/signoff-tile.rc ) & \
	$(MAKE) --no-print-directory top-final || failed="$$failed top-final"; \
	wait; tail -3 build/logs/signoff-tile.log; \
	[ "$$(cat build/logs/signoff-tile.rc)" = 0 ] || failed="$$failed signoff-tile"; \
	( $(MAKE) --no-print-directory signoff-top > build/logs/signoff-top.log 2>&1; echo $$? > build/logs/signoff-top.rc ) & \
	for step in $(SIGNOFF_BESIDE); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; tail -3 build/logs/signoff-top.log; \
	[ "$$(cat build/logs/signoff-top.rc)" = 0 ] || failed="$$failed signoff-top"; \
	$(MAKE) --no-print-directory check-ir-sum || failed="$$failed check-ir-sum"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

signoff-tile: tile-views
	signoff run signoff/wga_tile.toml -j 8

signoff-top: tile-views top-final
	signoff run signoff/wga_top.toml -j 8
