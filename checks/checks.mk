ifndef PNR_RUN
include tools/tools.mk
endif

CHECK_DIR ?= $(FLOW_DIR)/checks
CHECK_THREADS ?= 4
CHECK_LAYOUT ?= $(FLOW_DIR)/final/xpic.def
CHECK_NETLIST ?= $(CHECK_DIR)/xpic.v
SLOW_SPEF ?= $(FLOW_DIR)/final/xpic.slow.spef
FAST_SPEF ?= $(FLOW_DIR)/final/xpic.fast.spef
TYPICAL_SPEF ?= $(FLOW_DIR)/final/xpic.typ.spef
UTILIZATION_DEF ?= $(FLOW_DIR)/placed.def
UTILIZATION_MAX_PCT ?=
XCHECK_NETLISTS ?= $(NETLIST) $(CHECK_NETLIST)
IDLE_POWER_FROM_NS ?= 40000
IDLE_POWER_TO_NS ?= 80000

CHECK_PNR = $(PNR_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_ENV = FLOW_DIR=$(FLOW_DIR) CHECK_THREADS=$(CHECK_THREADS) SDC_FUNC=$(SDC_FUNC)
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref
CELL_MODELS = $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS = $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(KIT_VERILOG)/sky130_sram_macros/verilog/$(macro).v)
GATE_SIM = $(SIM_RUN) $(call sim_threads,$(CHECK_THREADS)) +define+FUNCTIONAL +define+UNIT_DELAY= $(CELL_MODELS) $(SRAM_MODELS)
LOG_NOISE = '^\[(INFO|WARNING)|^(read|wrote) |^generated-by|^Annotated'
BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

# a simulation passes on its exit status and its own pass line, with no error printed
define sim_verdict
grep -E '^(ERROR|XCHECK|SCAN SHIFT|ACTIVITY|BENCH FAIL)|unknown [0-9]+ times|^chain |^[HV] state |symbols, ' $(1) | head -40; \
if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1) || grep -q -E '^ERROR|BENCH FAIL' $(1); then \
  echo "FAULT: see $(1)"; exit 1; fi
endef

# spare modules, decap and fill on the routed block, for the floorplan and scan target
SPARES_CHECK = ( mkdir -p $(CHECK_DIR); $(CHECK_ENV) SPARES_USED=$(SPARES_USED) $(CHECK_PNR) checks/spares_check.tcl > $(CHECK_DIR)/spares_check.log 2>&1; \
  status=$$?; grep -v -E $(LOG_NOISE) $(CHECK_DIR)/spares_check.log; exit $$status )
SPARES_FAULT_REGION ?= canc_h
SPARES_USED ?=

.PHONY: trunk-report idle-power utilization xcheck scan-shift views-check model-check ir-edges spares-fault spares-check long-bench

# spare modules and decap alone, with the spares that a fix uses listed in SPARES_USED
spares-check: $(FLOW_DIR)/11_eco.odb
	@$(SPARES_CHECK)

# The spare check on a copy of the routed block without the modules of one clock region
# passes only when it fails and names the region.
spares-fault: $(FLOW_DIR)/11_eco.odb
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) SPARES_FAULT_REGION=$(SPARES_FAULT_REGION) SPARES_FAULT_DB=$(CHECK_DIR)/spares_fault.odb \
	  $(CHECK_PNR) checks/spares_fault.tcl > $(CHECK_DIR)/spares_fault.log 2>&1 || (tail -5 $(CHECK_DIR)/spares_fault.log; exit 1)
	@grep '^spares fault' $(CHECK_DIR)/spares_fault.log
	@$(CHECK_ENV) SPARES_DB=$(CHECK_DIR)/spares_fault.odb $(CHECK_PNR) checks/spares_check.tcl > $(CHECK_DIR)/spares_fault_check.log 2>&1; \
	  status=$$?; rm -f $(CHECK_DIR)/spares_fault.odb; grep -v -E $(LOG_NOISE) $(CHECK_DIR)/spares_fault_check.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAULT: clock regions without a spare module:.* $(SPARES_FAULT_REGION)\b' $(CHECK_DIR)/spares_fault_check.log; then \
	    echo "FAULT: the spare check let the block without the $(SPARES_FAULT_REGION) modules pass"; exit 1; fi

# clock trunk and trees, each corner in a session of its own
trunk-report:
	@mkdir -p $(CHECK_DIR)
	@worst=0; for corner in slow fast; do \
	  log=$(CHECK_DIR)/trunk_report_$$corner.log; \
	  $(CHECK_ENV) CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_CORNER=$$corner SLOW_SPEF=$(SLOW_SPEF) FAST_SPEF=$(FAST_SPEF) \
	    $(CHECK_PNR) checks/trunk_report.tcl > $$log 2>&1; status=$$?; \
	  grep -v -E $(LOG_NOISE) $$log; \
	  if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	done; exit $$worst

# each hand-off view read back by tools that did not write it: the abstract and the timing
# models, the netlist with each corner's parasitics and each mode's constraints, and the GDS
VIEW_READS = abstract slow:func typ:shift fast:func
VIEW_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

views-check: final
	@mkdir -p $(CHECK_DIR)/views
	@failed=0; for part in $(VIEW_READS); do \
	  log=$(CHECK_DIR)/views/$$(echo $$part | tr : _).log; \
	  FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(FINAL_DIR) VIEWS_PART=$$part CHECK_THREADS=$(CHECK_THREADS) \
	    openroad -no_init -no_splash -exit checks/views_check.tcl > $$log 2>&1 || failed=1; \
	  grep -v -E $(LOG_NOISE) $$log; \
	done; \
	$(PYTHON) checks/gds_check.py $(FINAL_DIR)/xpic.gds --lef $(FINAL_DIR)/xpic.lef $(addprefix --macro ,$(VIEW_MACROS)) || failed=1; \
	exit $$failed

# each corner's timing model inside a chip top against the routed netlist with that corner's
# parasitics, port by port, the flat sessions side by side and then the model sessions
MODEL_CORNERS = slow typ fast
model-check: final
	@mkdir -p $(CHECK_DIR)/model
	@failed=0; for side in flat model; do \
	  for corner in $(MODEL_CORNERS); do \
	    log=$(CHECK_DIR)/model/$$side.$$corner.log; rm -f $$log $$log.status; \
	    ( FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(FINAL_DIR) CHECK_THREADS=$(CHECK_THREADS) MODEL_CORNER=$$corner MODEL_SIDE=$$side \
	      MODEL_TABLE=$(CHECK_DIR)/model/$$side/$$corner.txt MODEL_REFERENCE=$(CHECK_DIR)/model/flat/$$corner.txt \
	      openroad -no_init -no_splash -exit checks/model_check.tcl > $$log 2>&1; echo $$? > $$log.status ) & \
	  done; \
	  wait; \
	  for corner in $(MODEL_CORNERS); do \
	    log=$(CHECK_DIR)/model/$$side.$$corner.log; \
	    grep -E '^(model|flat|FAULT)' $$log || { echo "FAULT: no result in $$log"; failed=1; }; \
	    if [ "$$(cat $$log.status 2>/dev/null)" != 0 ] || grep -q '^FAULT' $$log; then failed=1; fi; \
	    if [ $$side = model ] && ! grep -q "^model $$corner: [0-9]* slacks compared, 0 beyond" $$log; then failed=1; fi; \
	  done; \
	  if [ $$failed -ne 0 ]; then exit 1; fi; \
	done

# utilization of the core by cells, taps and macros
utilization:
	python3 checks/utilization.py $(UTILIZATION_DEF) $(addprefix --lef ,$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
	  $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(wildcard $(FLOW_DIR)/macros/*.lef)) \
	  $(if $(UTILIZATION_MAX_PCT),--max-pct $(UTILIZATION_MAX_PCT))

# netlist of the layout under check
$(CHECK_DIR)/xpic.v: FORCE
	@mkdir -p $(@D)
	@$(CHECK_ENV) CHECK_LAYOUT=$(CHECK_LAYOUT) NETLIST_OUT=$@ $(CHECK_PNR) checks/layout_netlist.tcl > $(CHECK_DIR)/layout_netlist.log 2>&1 \
	  || (tail -5 $(CHECK_DIR)/layout_netlist.log; exit 1)

# unknown outputs after reset, on the RTL and on netlists
xcheck: $(RTL_LIST) $(XCHECK_NETLISTS)
	@mkdir -p $(CHECK_DIR)/xcheck
	@echo "xcheck: RTL"
	@$(GATE_SIM) $$(cat $(RTL_LIST)) checks/xcheck_tb.sv -top xcheck_tb > $(CHECK_DIR)/xcheck/rtl.log 2>&1; status=$$?; \
	  $(call sim_verdict,$(CHECK_DIR)/xcheck/rtl.log,XCHECK PASS)
	@for netlist in $(XCHECK_NETLISTS); do \
	  log=$(CHECK_DIR)/xcheck/$$(echo $$netlist | tr / _).log; \
	  echo "xcheck: $$netlist"; \
	  $(GATE_SIM) $$netlist checks/xcheck_tb.sv -top xcheck_tb > $$log 2>&1; status=$$?; \
	  $(call sim_verdict,$$log,XCHECK PASS); \
	done

# a pattern through every scan chain of the layout netlist
scan-shift: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan
	python3 checks/scan_chains.py $(CHECK_NETLIST) --plusargs $(CHECK_DIR)/scan/chains.f
	@$(GATE_SIM) $(CHECK_NETLIST) checks/scan_shift_tb.sv -top scan_shift_tb -f $(CHECK_DIR)/scan/chains.f \
	  > $(CHECK_DIR)/scan/shift.log 2>&1; status=$$?; \
	  $(call sim_verdict,$(CHECK_DIR)/scan/shift.log,SCAN SHIFT PASS)

# idle against full load, from the testbench runs on the layout netlist
POWER_DUMPS = $(CHECK_DIR)/power/idle.vcd $(CHECK_DIR)/power/sustained.vcd
.INTERMEDIATE: $(POWER_DUMPS)

$(CHECK_DIR)/power/%.vcd: $(CHECK_NETLIST)
	@mkdir -p $(@D)
	@echo "testbench run $* on $(CHECK_NETLIST), activity from $(IDLE_POWER_FROM_NS) to $(IDLE_POWER_TO_NS) ns"
	@$(GATE_SIM) $(CHECK_NETLIST) $(BENCH_FILES) checks/activity_window.sv -top xpic_tb -top activity_window +test=$* \
	  +activity_from_ns=$(IDLE_POWER_FROM_NS) +activity_to_ns=$(IDLE_POWER_TO_NS) +activity_file=$@ \
	  > $(CHECK_DIR)/power/$*.log 2>&1; status=$$?; \
	  $(call sim_verdict,$(CHECK_DIR)/power/$*.log,ACTIVITY WINDOW)

idle-power: $(POWER_DUMPS)
	@$(CHECK_ENV) CHECK_LAYOUT=$(CHECK_LAYOUT) TYPICAL_SPEF=$(TYPICAL_SPEF) IDLE_VCD=$(CHECK_DIR)/power/idle.vcd \
	  SUSTAINED_VCD=$(CHECK_DIR)/power/sustained.vcd $(CHECK_PNR) checks/idle_power.tcl > $(CHECK_DIR)/power/power.log 2>&1; \
	  status=$$?; grep -v -E $(LOG_NOISE) $(CHECK_DIR)/power/power.log; exit $$status

# static IR drop of both rails with the met5 straps fed only at the block's edges, under the
# sustained run's activity and under the default activity, which reads well above full load
ir-edges: $(CHECK_DIR)/power/sustained.vcd
	@mkdir -p $(CHECK_DIR)/ir_edges
	@failed=0; for activity in sustained default; do \
	  log=$(CHECK_DIR)/ir_edges/$$activity.log; \
	  dump=$$([ $$activity = sustained ] && echo $(CHECK_DIR)/power/sustained.vcd); \
	  $(CHECK_ENV) CHECK_LAYOUT=$(CHECK_LAYOUT) TYPICAL_SPEF=$(TYPICAL_SPEF) SUSTAINED_VCD=$$dump \
	    CHECK_DIR=$(CHECK_DIR)/ir_edges/$$activity $(CHECK_PNR) checks/ir_edges.tcl > $$log 2>&1 || failed=1; \
	  grep -v -E $(LOG_NOISE) $$log | grep -E '^(activity|power|parasitics|rail|VDD|VSS|FAULT|edge-fed)'; \
	done; exit $$failed

# Testbench runs too long for the sign-off list, on the RTL: both directions cancel with the receivers
# 200 ppm apart and again after a save, a bypass and a restart, and the cross fills under uneven words
# against their bound. A run passes only when the last line it prints is BENCH PASS. The kit's SRAM
# models print every access, so the runs take copies with those messages off.
LONG_TESTS = drift_cancel fill_bound
LONG_DIR ?= build/long_bench
LONG_SRAM_MODELS = $(foreach macro,$(VIEW_MACROS),$(LONG_DIR)/$(macro).v)
LONG_SIM = $(SIM_RUN) $(call sim_threads,$(CHECK_THREADS)) +define+FUNCTIONAL +define+UNIT_DELAY= $(CELL_MODELS) $(LONG_SRAM_MODELS)

$(LONG_DIR)/%.v: $(KIT_VERILOG)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	@sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	@grep -q 'parameter VERBOSE = 0 ;' $@ || { echo "FAULT: $< has no VERBOSE parameter to turn off"; rm -f $@; exit 1; }

long-bench: $(RTL_LIST) $(LONG_SRAM_MODELS)
	@failed=0; for test in $(LONG_TESTS); do \
	  log=$(LONG_DIR)/$$test.log; start=$$(date +%s); \
	  $(LONG_SIM) $$(cat $(RTL_LIST)) $(BENCH_FILES) -top xpic_tb +test=$$test > $$log 2> $(LONG_DIR)/$$test.messages; \
	  status=$$?; last=$$(tail -n 1 $$log); \
	  grep -E '^([HV] |word spread)' $$log; \
	  errors=$$(grep -c '^ERROR' $$log); \
	  if [ $$errors -gt 0 ]; then echo "$$errors error lines, the first of them:"; grep -m 5 '^ERROR' $$log; fi; \
	  echo "long-bench: $$test ended with status $$status after $$(( $$(date +%s) - start )) s, last line: $$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "FAULT: see $$log"; failed=1; fi; \
	done; exit $$failed
