# The project's own checks beside sign-off: scan shift, four-state reset, layout targets and spare cells
# Each script ends with CHECK PASS or CHECK FAIL and writes its report under $(CHECKS_OUT).

CHECKS_OUT ?= build/checks
CHECK_TILE_BUILD ?= build/wga_tile
CHECK_TOP_BUILD ?= build/wga_top
CHECK_SIGNOFF ?= build/signoff
# Set to "estimate" to time a top without extracted parasitics
CHECK_TOP_SPEF ?= $(CHECK_TOP_BUILD)/final.spef

include checks/formal/formal.mk

.PHONY: own-checks check-reset-tile check-reset-top check-scan-tile check-scan-top check-layout check-ir-sum \
	check-spares-tile check-spares-top

# Every check runs even after a failure, and the target fails if any did
OWN_CHECKS = check-reset-tile check-reset-top check-scan-tile check-scan-top check-layout check-spares-tile \
	check-spares-top check-ir-sum check-mutant-26
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

check-reset-tile:
	python3 checks/reset/reset_check.py --level tile --out $(CHECKS_OUT)/reset

check-reset-top:
	python3 checks/reset/reset_check.py --level top --out $(CHECKS_OUT)/reset

check-scan-tile:
	python3 checks/scan/scan_check.py --level tile --out $(CHECKS_OUT)/scan \
	  --tile-netlist $(CHECK_TILE_BUILD)/final.v --tile-chains $(CHECK_TILE_BUILD)/reports/scan_chains.txt

check-scan-top:
	python3 checks/scan/scan_check.py --level top --out $(CHECKS_OUT)/scan \
	  --tile-netlist $(CHECK_TILE_BUILD)/final.v --tile-chains $(CHECK_TILE_BUILD)/reports/scan_chains.txt \
	  --top-netlist $(CHECK_TOP_BUILD)/final.v --top-chains $(CHECK_TOP_BUILD)/reports/scan_chains.txt

check-layout:
	python3 checks/layout/layout_check.py --out $(CHECKS_OUT)/layout \
	  --tile-odb $(CHECK_TILE_BUILD)/final.odb --tile-spef $(CHECK_TILE_BUILD)/final.spef \
	  --tile-slow-lib $(CHECK_TILE_BUILD)/views/wga_tile_slow.lib \
	  --tile-fast-lib $(CHECK_TILE_BUILD)/views/wga_tile_fast.lib \
	  --tile-netlist $(CHECK_TILE_BUILD)/final.v --top-netlist $(CHECK_TOP_BUILD)/final.v \
	  --top-odb $(CHECK_TOP_BUILD)/final.odb --top-spef $(CHECK_TOP_SPEF)

# Spare groups against the record written at their insertion, and decaps kept out of the netlist
check-spares-tile:
	python3 checks/layout/spare_check.py --level tile --out $(CHECKS_OUT)/layout --odb $(CHECK_TILE_BUILD)/final.odb \
	  --record $(CHECK_TILE_BUILD)/reports/spares.txt --netlist $(CHECK_TILE_BUILD)/final.v

check-spares-top:
	python3 checks/layout/spare_check.py --level top --out $(CHECKS_OUT)/layout --odb $(CHECK_TOP_BUILD)/final.odb \
	  --record $(CHECK_TOP_BUILD)/reports/spares.txt --netlist $(CHECK_TOP_BUILD)/final.v

check-ir-sum:
	python3 checks/layout/ir_sum.py --out $(CHECKS_OUT)/layout \
	  --tile-report $(CHECK_SIGNOFF)/wga_tile/report.json --top-report $(CHECK_SIGNOFF)/wga_top/report.json
