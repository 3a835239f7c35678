FLOW_DIR ?= build/xpic
SIGNOFF_CONFIG = signoff/xpic.toml

include tools/tools.mk
include flow/flow.mk

.PHONY: all ci function early check-floorplan

all: place

# the testbench on the RTL, with the design's description
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

check-floorplan: floorplan_check

ci: function place early floorplan_check
