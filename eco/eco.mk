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
