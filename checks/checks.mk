ifndef PNR_RUN
include tools/tools.mk
endif

CHECK_DIR ?= $(FLOW_DIR)/checks
CHECK_THREADS ?= 4
CHECK_LAYOUT ?= $(FLOW_DIR)/final/xpic.def
CHECK_NETLIST ?= $(CHECK_DIR)/xpic.v
SLOW_SPEF ?= $(FLOW_DIR)/final/xpic.slow.spef
SIGNOFF_OUT ?= build/signoff/full
TYPICAL_SPEF ?= $(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef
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

.PHONY: trunk-report idle-power utilization xcheck scan-shift

# clock trunk and trees at the slow corner
trunk-report:
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_ENV) CHECK_LAYOUT=$(CHECK_LAYOUT) SLOW_SPEF=$(SLOW_SPEF) $(CHECK_PNR) checks/trunk_report.tcl \
	  > $(CHECK_DIR)/trunk_report.log 2>&1; status=$$?; \
	  grep -v -E $(LOG_NOISE) $(CHECK_DIR)/trunk_report.log; exit $$status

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
