FLOW_DIR ?= build/xpic
SIGNOFF_CONFIG = signoff/xpic.toml
SIGNOFF_OUT ?= build/signoff/xpic

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include checks/checks.mk

.PHONY: all ci function coverage early signoff own-checks

all: final

# the testbench on the RTL, with the design's description and the lock
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

# line and branch coverage of the bench, and the mutants that it must catch
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants --out build/signoff/coverage

# constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out build/signoff/early

# the whole sign-off run and the project's own checks on the routed design (SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv, --release applies the release bars)
signoff: final
	@signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) -k own-checks; own=$$?; \
	  echo "sign-off: signoff run $$status, own checks $$own"; \
	  test $$status -eq 0 && test $$own -eq 0

own-checks: trunk-report views-check model-check utilization xcheck scan-shift idle-power ir-edges

# The RTL steps run beside the flow, and the layout checks side by side as soon as the flow
# is built, while the RTL steps go on. A lane runs its steps in order, and every step runs even when another fails. The
# netlist check rebuilds the layout netlist, so the steps that read it share one lane. When
# the flow fails, the layout checks run one by one, since each would try to build it again.
CI_LOG_DIR = build/ci
CI_RTL_LANES = "function coverage" "long-bench"
CI_LAYOUT_STEPS = early floorplan_check spares-fault utilization scan-shift xcheck equiv
CI_LAYOUT_LANES = "early" "floorplan_check spares-fault utilization scan-shift xcheck" "equiv"
CI_STEPS = function coverage long-bench final $(CI_LAYOUT_STEPS)

define ci_lanes
for lane in $(1); do \
  ( for step in $$lane; do \
      start=$$(date +%s); \
      $(MAKE) --no-print-directory $$step > $(CI_LOG_DIR)/$$step.log 2>&1; status=$$?; \
      echo $$status > $(CI_LOG_DIR)/$$step.status; \
      echo "ci: $$step ended with status $$status after $$(( $$(date +%s) - start )) s"; \
    done ) & \
done; \
wait
endef

ci:
	@rm -rf $(CI_LOG_DIR); mkdir -p $(CI_LOG_DIR); \
	( $(call ci_lanes,$(CI_RTL_LANES)) ) & \
	( $(call ci_lanes,"final"); \
	  if [ "$$(cat $(CI_LOG_DIR)/final.status)" = 0 ]; then \
	    $(call ci_lanes,$(CI_LAYOUT_LANES)); \
	  else \
	    $(call ci_lanes,"$(CI_LAYOUT_STEPS)"); \
	  fi ) & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  cat $(CI_LOG_DIR)/$$step.log; \
	  if [ "$$(cat $(CI_LOG_DIR)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
