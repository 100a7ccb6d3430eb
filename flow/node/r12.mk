# release 1.2 of the ten-tile node
# release 1.1's function with the alignment and fabric reset repair, laid out
# from RTL with release 1.0's floorplan, scripts and settings. the node's
# rules run in a make of their own with the release's folder, sources and
# configuration, so that release 1.0 is built as before.

ifeq ($(RELEASE_AS_NODE),)

R12_BUILD := $(BUILD)/qrd_node_r12
R12_SRC := $(R12_BUILD)/src
R12_CONFIG := signoff/qrd_node_r12.toml
R12_CHECKS := $(BUILD)/checks_node_r12
R12_RTL_PATCHES := eco/counter_clear/rtl.patch eco/alignment_reset/rtl.patch
R12_BENCH_PATCHES := eco/counter_clear/bench.patch eco/alignment_reset/bench.patch
R12_SOURCES = $(subst rtl/,$(R12_SRC)/rtl/,$(NODE_SOURCES))

# patched sources
# the RTL and the benches are copied and patched apart, so that a change to a
# bench leaves the layout's sources as they are
R12_RTL_STAMP := $(R12_SRC)/.rtl_patched
R12_BENCH_STAMP := $(R12_SRC)/.bench_patched

.PHONY: r12-sources
r12-sources: $(R12_RTL_STAMP) $(R12_BENCH_STAMP)

$(R12_RTL_STAMP): $(R12_RTL_PATCHES) $(wildcard rtl/*/*.sv)
	rm -rf $(R12_SRC)/rtl
	mkdir -p $(R12_SRC)
	cp -r rtl $(R12_SRC)/
	for patch in $(R12_RTL_PATCHES); do patch -p1 -s -d $(R12_SRC) < $$patch || exit 1; done
	touch $@

$(R12_BENCH_STAMP): $(R12_BENCH_PATCHES) $(wildcard tb/*.sv) $(wildcard tb/*.rst) $(wildcard tb/models/*.sv)
	rm -rf $(R12_SRC)/tb
	mkdir -p $(R12_SRC)
	cp -r tb $(R12_SRC)/
	for patch in $(R12_BENCH_PATCHES); do patch -p1 -s -d $(R12_SRC) < $$patch || exit 1; done
	touch $@

R12_XCHECK_FILES = $(wildcard tb/models/*.sv) $(R12_SRC)/rtl/common/*.sv $(R12_SRC)/rtl/tile/qrd_tile_pkg.sv \
  $(filter-out %/qrd_tile_pkg.sv,$(wildcard $(R12_SRC)/rtl/tile/*.sv)) $(R12_SRC)/rtl/node/*.sv

R12_VARS = NODE_BUILD=$(R12_BUILD) NODE_SOURCES="$(R12_SOURCES)" \
  NODE_CONFIG=$(R12_CONFIG) NODE_SIGNOFF=$(BUILD)/signoff-node-r12 NODE_EARLY=$(BUILD)/signoff-early-node-r12 \
  NODE_CHECK_DEF=$(R12_BUILD)/final.def CHECKS_BUILD=$(R12_CHECKS) \
  SCAN_NODE_DEF=$(R12_BUILD)/final.def SCAN_NODE_BUILD=$(BUILD)/scan_node_r12 \
  FLAT_NODE=$(R12_BUILD) FLAT_BUILD=$(BUILD)/flat_node_r12 \
  XCHECK_FILES="$(R12_XCHECK_FILES)" XCHECK_BUILD=$(R12_CHECKS)/xcheck \
  CI_NODE=$(CI_REAL)/qrd_node_r12 GATE_UNREAD_NODE="$(call ci_unread,$(R12_CONFIG))" \
  VIEWS_CONFIG=$(R12_CONFIG) LIBERTY_CHECK_BUILD=$(R12_CHECKS)/liberty \
  RELEASE_AS_NODE=1 NODE16_AS_NODE=1
# layout settings: release 1.0's, and the routed stage gives port registers
# whose clock comes early a clock buffer, as revision 2.1's does
R12_LAYOUT_ENV = NODE_PORT_SKEW=1

R12 = $(R12_LAYOUT_ENV) $(MAKE) --no-print-directory $(R12_VARS)

.PHONY: r12-synth r12-floorplan r12-place r12-cts r12-groute r12-route r12-gds r12-signoff
r12-synth r12-floorplan r12-place r12-cts r12-groute r12-route r12-gds: $(R12_RTL_STAMP)
	$(R12) $(subst r12-,node-,$@)

r12-signoff: $(R12_RTL_STAMP) $(R12_BENCH_STAMP)
	$(R12) node-signoff

# the project's own checks on the release's layout
.PHONY: r12-early r12-checks r12-floorplan-check r12-floorplan-check-negative r12-bumps-check \
  r12-bumps-check-negative r12-xcheck r12-scan-shift r12-scan-shift-negative r12-flat-timing \
  r12-flat-timing-negative r12-liberty-check r12-liberty-check-negative r12-flow-gate r12-flow-gate-negative \
  r12-views equiv-r12 r12-port-slack
r12-early r12-checks r12-floorplan-check r12-floorplan-check-negative r12-bumps-check r12-bumps-check-negative \
  r12-xcheck r12-scan-shift r12-scan-shift-negative r12-flat-timing r12-flat-timing-negative r12-liberty-check \
  r12-liberty-check-negative r12-flow-gate r12-flow-gate-negative r12-views equiv-r12 r12-port-slack: $(R12_RTL_STAMP)

r12-early r12-bumps-check r12-bumps-check-negative r12-xcheck r12-scan-shift r12-scan-shift-negative \
  r12-flat-timing r12-flat-timing-negative r12-liberty-check r12-liberty-check-negative r12-port-slack:
	$(R12) $(subst r12-,node-,$(subst r12-flat-timing,flat-timing,$(subst r12-xcheck,xcheck-node, \
	  $(subst r12-scan-shift,scan-shift-node,$(subst r12-bumps-check,bumps-check-node, \
	  $(subst r12-liberty-check,liberty-check-node,$@))))))

r12-floorplan-check:
	$(R12) floorplan-check-node

r12-floorplan-check-negative:
	$(R12) floorplan-check-node-negative

r12-flow-gate:
	$(R12) flow-gate-node

r12-flow-gate-negative:
	@mkdir -p $(CI_REAL)/node_r12
	$(R12) flow-gate-node-negative CI_REAL=$(CI_REAL)/node_r12

equiv-r12:
	$(R12) equiv-node

r12-checks: r12-floorplan-check r12-bumps-check r12-xcheck r12-scan-shift r12-flat-timing r12-liberty-check

r12-views:
	$(R12) node-views

# the release's abstract keeps release 1.0's pins and outline
.PHONY: r12-lef-check
r12-lef-check:
	$(PYTHON) flow/checks/lef_pins.py $(NODE_BUILD)/views/qrd_node.lef $(R12_BUILD)/views/qrd_node.lef

$(R12_BUILD)/%.png: $(R12_BUILD)/%.def flow/node/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(R12_BUILD)/picture.log 2>&1

doc/images/qrd_node_r12.png: $(R12_BUILD)/final.def flow/node/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(R12_BUILD)/picture.log 2>&1

endif
