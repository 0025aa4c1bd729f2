BUILD ?= $(CURDIR)/build
FORMAL_WORK = $(BUILD)/formal

# proof behind the register bus's two-cycle paths, and the proof failing on a copy of the
# bridge without its second checking cycle
.PHONY: prove-bus prove-bus-case
prove-bus:
	scripts/prove_bus.sh $(FORMAL_WORK)/bus

prove-bus-case:
	status=0; scripts/prove_bus.sh $(FORMAL_WORK)/bus_short --case tests/cases/bridge_bus_short || status=$$?; test $$status -eq 1
