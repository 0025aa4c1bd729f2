BUILD ?= $(CURDIR)/build
FORMAL_WORK = $(BUILD)/formal

# proof behind the register bus's two-cycle paths with the partition's wake-up, and the proof
# failing on a copy of the bridge without its second checking cycle, on a root enable woken by
# the captured request instead of cfg_req, on a slave that decodes one cycle early, and on a
# slave whose copy of the bus sits below the main gate
BUS_CASES = bridge_bus_short bus_wake_late bus_decode_early bus_copy_gated

.PHONY: prove-bus prove-bus-case
prove-bus:
	scripts/prove_bus.sh $(FORMAL_WORK)/bus

prove-bus-case:
	failures=0; for case in $(BUS_CASES); do \
	  status=0; scripts/prove_bus.sh $(FORMAL_WORK)/$$case --case tests/cases/$$case || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "$$case: fails as expected"; \
	  else echo "$$case: ended with $$status, expected 1"; failures=$$((failures + 1)); fi; \
	done; test $$failures -eq 0
