ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SIGNOFF_CONFIG = signoff/xpic_eco.toml

.PHONY: eco-src eco-function

eco-src: $(ECO_DESIGN)

# the frozen RTL and testbench, copied and patched
$(ECO_DIR)/stamps/src.sum: FORCE
	$(call content_stamp,design.json $(wildcard rtl/*) $(wildcard tb/*) $(ECO_PATCHES) eco/design.py,)

$(ECO_DESIGN): $(ECO_DIR)/stamps/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO_SRC) > $@

# the patched testbench on the patched RTL, with the lock
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/eco_function

# Release 1.3: the patched RTL resynthesized, and the metal-only fix on release 1.2's routed
# database, with its hand-off views built by the flow's own view stages
ECO_FLOW_DIR = $(ECO_DIR)/xpic
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) DESIGN_JSON=$(ECO_DESIGN) -o $(ECO_FLOW_DIR)/11_eco.odb
ECO_SIGNOFF_OUT ?= build/signoff/xpic_eco

.PHONY: eco eco-synth eco-own-checks eco-spares eco-picture

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) DESIGN_JSON=$(ECO_DESIGN) synth

# the database of the fix, outside the sub-make that builds its views
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))
$(ECO_DIR)/stamps/metal_fix.sum: $(FLOW_DIR)/11_eco.odb FORCE
	$(call content_stamp,$(FLOW_DIR)/11_eco.odb flow/settings.tcl flow/metal_fix.tcl flow/clock_trees.tcl flow/reports.tcl $(SDC_USED),$(PNR_VERSION))

$(ECO_FLOW_DIR)/11_eco.odb: $(ECO_DIR)/stamps/metal_fix.sum
	@mkdir -p $(ECO_FLOW_DIR)/logs
	$(FLOW_ENV) FIX_DIR=$(ECO_FLOW_DIR) $(PNR_RUN) flow/metal_fix.tcl > $(ECO_FLOW_DIR)/logs/metal_fix.log 2>&1 \
	  || (tail -20 $(ECO_FLOW_DIR)/logs/metal_fix.log; exit 1)
	@grep '^fix:' $(ECO_FLOW_DIR)/logs/metal_fix.log
endif

eco: eco-synth $(ECO_FLOW_DIR)/11_eco.odb
	$(ECO_MAKE) final

# the spare check with the cells that the fix uses
eco-spares: eco
	@$(ECO_MAKE) SPARES_USED=$(ECO_FLOW_DIR)/reports/fix_spares.rpt spares-check

# the own checks on the layout of the fix; utilization is release 1.2's, since no cell changes
eco-own-checks: eco
	$(ECO_MAKE) -k SPARES_USED=$(ECO_FLOW_DIR)/reports/fix_spares.rpt \
	  trunk-report views-check model-check xcheck scan-shift idle-power ir-edges spares-check

# the routed layout of the fix, with its nets in yellow
eco-picture: eco
	FLOW_DIR=$(ECO_FLOW_DIR) PICTURE_DEF=$(ECO_FLOW_DIR)/final/xpic.def PICTURE_FILE=$(ECO_FLOW_DIR)/layout.png \
	  PICTURE_FIX_NETS=$(ECO_FLOW_DIR)/reports/fix_nets.rpt QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(ECO_FLOW_DIR)/logs/layout_picture.log 2>&1
