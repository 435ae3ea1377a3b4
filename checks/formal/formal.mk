# Formal checks of mutant survivors, run from the project's root
# The .sby file reads the mutated copy from build/formal, so the output folder is fixed.

.PHONY: check-mutant-26 check-mutant-26-unordered

build/formal/wga_top_ingress_mutant.sv: rtl/wga_top_ingress.sv checks/formal/mutate_slot_compare.sh
	sh checks/formal/mutate_slot_compare.sh $< $@

# Top survivor 26 against the real ingress. Only a full k-induction proof passes, and a failed
# base case or an undecided induction step fails the target.
check-mutant-26: build/formal/wga_top_ingress_mutant.sv
	sby -f checks/formal/mutant_26.sby prove -d build/formal/mutant_26_prove > build/formal/mutant_26_prove.log 2>&1; \
	status=$$?; tail -4 build/formal/mutant_26_prove.log; \
	if [ $$status -eq 0 ] && grep -q '^PASS' build/formal/mutant_26_prove/status; then \
	  echo "CHECK PASS mutant 26"; \
	else \
	  echo "CHECK FAIL mutant 26"; exit 1; \
	fi

# The same pair with trailers made ready in any order. This is expected to fail with a trace in
# build/formal/mutant_26_unordered/engine_0/trace.vcd.
check-mutant-26-unordered: build/formal/wga_top_ingress_mutant.sv
	sby -f checks/formal/mutant_26.sby unordered -d build/formal/mutant_26_unordered > build/formal/mutant_26_unordered.log 2>&1; \
	status=$$?; tail -4 build/formal/mutant_26_unordered.log; \
	if [ $$status -eq 0 ] && grep -q '^PASS' build/formal/mutant_26_unordered/status; then \
	  echo "CHECK PASS mutant 26 with trailers in any order"; \
	else \
	  echo "CHECK FAIL mutant 26 with trailers in any order"; exit 1; \
	fi
