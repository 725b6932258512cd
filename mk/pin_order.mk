# PIN ORDER COMPARISON
# The compact outline must keep every signal pin of release 1.6's base on the same edge, in the same order along
# it and on the same layer, while positions and pitch follow the smaller die. Files are read as they stand and
# never built, and a missing file fails.
PIN_ORDER_BEFORE ?= build/rop_lp_spare/views/rop_pins.txt
PIN_ORDER_AFTER ?= build/rop_compact_spare/views/rop_pins.txt
PIN_ORDER_REPORT ?= build/rop_compact_spare/reports/pin_order.txt
PIN_ORDER_BEFORE_LABEL ?= the base
PIN_ORDER_AFTER_LABEL ?= the compact outline
PIN_ORDER_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3

pin_order_compare = $(PIN_ORDER_PYTHON) scripts/compare_pin_order.py \
  --before-label '$(PIN_ORDER_BEFORE_LABEL)' --after-label '$(PIN_ORDER_AFTER_LABEL)'

.PHONY: pin-order-compare pin-order-fault

pin-order-compare:
	@mkdir -p $(dir $(PIN_ORDER_REPORT))
	@$(pin_order_compare) $(PIN_ORDER_BEFORE) $(PIN_ORDER_AFTER) 2>&1 | tee $(PIN_ORDER_REPORT)

# FAULTS
# Copies of the after file get two neighbouring west pins exchanged (positions and order numbers), one east
# pin moved to the north edge, and the west exchange again with the order column left stale. The first two
# must fail the comparison with exactly their own differences, and the third must be refused as bad input.
# The moved pin takes the layer of its new neighbours, so it differs in edge and in layer.
PIN_ORDER_FAULT_DIR = $(dir $(PIN_ORDER_REPORT))fault

# $(call expect_pin_order_fault,FAULT,EXIT STATUS,START OF THE LINE THAT NAMES EACH PIN,START OF THE LAST LINE)
define expect_pin_order_fault
	@$(PIN_ORDER_PYTHON) scripts/plant_pin_fault.py $(1) $(PIN_ORDER_AFTER) $(PIN_ORDER_FAULT_DIR)/$(1).txt \
	  > $(PIN_ORDER_FAULT_DIR)/$(1).pins
	@status=0; $(pin_order_compare) $(PIN_ORDER_BEFORE) $(PIN_ORDER_FAULT_DIR)/$(1).txt \
	  > $(PIN_ORDER_FAULT_DIR)/$(1).log 2>&1 || status=$$?; \
	test $$status -eq $(2) \
	  || { echo "pin-order-fault: the $(1) fault gave exit status $$status, not $(2)"; exit 1; }
	@test -s $(PIN_ORDER_FAULT_DIR)/$(1).pins \
	  || { echo "pin-order-fault: the $(1) fault planted no pin"; exit 1; }
	@while read -r name; do \
	  grep -F -- "$$name " $(PIN_ORDER_FAULT_DIR)/$(1).log | grep -- "^$(3)" > /dev/null \
	    || { echo "pin-order-fault: the $(1) fault is not reported for $$name"; exit 1; }; \
	done < $(PIN_ORDER_FAULT_DIR)/$(1).pins
	@case "$$(tail -n 1 $(PIN_ORDER_FAULT_DIR)/$(1).log)" in "$(4)"*) ;; \
	  *) echo "pin-order-fault: the $(1) fault does not end with '$(4)'"; exit 1;; esac
	@echo "pin-order-fault: the $(1) fault gave exit status $(2) and named" \
	  $$(paste -sd ' ' $(PIN_ORDER_FAULT_DIR)/$(1).pins)
endef

pin-order-fault:
	@rm -rf $(PIN_ORDER_FAULT_DIR)
	@mkdir -p $(PIN_ORDER_FAULT_DIR)
	@test -f $(PIN_ORDER_BEFORE) || { echo "pin-order-fault: $(PIN_ORDER_BEFORE) is missing"; exit 1; }
	@test -f $(PIN_ORDER_AFTER) || { echo "pin-order-fault: $(PIN_ORDER_AFTER) is missing"; exit 1; }
	$(call expect_pin_order_fault,swap,1,FAIL order: ,FAIL pin order: 2 differences)
	$(call expect_pin_order_fault,move,1,FAIL edge: ,FAIL pin order: 2 differences)
	$(call expect_pin_order_fault,swap-position,2,FAIL read: ,FAIL read: )
