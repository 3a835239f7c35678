EQUIV_DIR ?= $(FLOW_DIR)/equiv
EQUIV_NETLIST ?= $(FLOW_DIR)/final/xpic.v
EQUIV_SYNTH_NETLIST ?= $(NETLIST)
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800

EQUIV_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
EQUIV_LIBS = $(EQUIV_CELL_LIB) $(foreach macro,$(EQUIV_MACROS),$(FLOW_DIR)/macros/$(macro)_TT_1p8V_25C.lib)

# scan_out is tied low in the RTL and carries the chains in the netlist
EQUIV_CONSTANTS = scan_en=0 scan_mode=0
EQUIV_REMOVED_PORTS = scan_out

# Spare modules stay in the netlist once each cell is seen to load only its module's tie nets
# and to drive nothing. Their flops are registers that the RTL lacks, which the checker leaves free.
EQUIV_SPARE_PREFIX = spare_

EQUIV_RUN_CHECK = python3 tools/equiv.py \
	--reference-tool $(SYNTH_TOOL) --check-tool $(EQUIV_TOOL) \
	--design $(DESIGN_JSON) --files $(RTL_LIST) \
	$(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	$(foreach item,$(EQUIV_CONSTANTS),--const $(item)) \
	$(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	--spare-prefix $(EQUIV_SPARE_PREFIX) \
	--threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

.PHONY: equiv equiv-synth

# the last netlist of the flow, with its scan chains stitched
# The layout's copies of clock gates are folded into their originals first, after a check that
# each copy is the same cell on the same signals; the checker found no relation between the
# registers behind an unfolded copy and the RTL's in its 1800 s.
equiv: $(EQUIV_NETLIST) $(RTL_LIST) $(MACRO_VIEWS)
	@mkdir -p $(EQUIV_DIR)/layout
	python3 checks/gate_copies.py $(EQUIV_NETLIST) $(EQUIV_DIR)/folded.v
	$(EQUIV_RUN_CHECK) --netlist $(EQUIV_DIR)/folded.v --work $(EQUIV_DIR)/layout

equiv-synth: $(EQUIV_SYNTH_NETLIST) $(RTL_LIST) $(MACRO_VIEWS)
	@mkdir -p $(EQUIV_DIR)/synth
	$(EQUIV_RUN_CHECK) --netlist $(EQUIV_SYNTH_NETLIST) --work $(EQUIV_DIR)/synth
