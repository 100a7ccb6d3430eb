# release 2.2 of the derivative
# revision 2.1's floorplan, scripts and settings, laid out again from RTL
# with the alignment and fabric reset repair. the node's rules run with a
# folder and configuration of their own, so that releases 2.0 and 2.1 are
# built as before.

ifeq ($(NODE16_AS_NODE)$(RELEASE_AS_NODE),)

R22_BUILD := $(BUILD)/qrd_node16_r22
R22_SRC := $(R22_BUILD)/src
R22_CONFIG := signoff/qrd_node16_r22.toml
R22_CHECKS := $(BUILD)/checks_node16_r22
R22_RTL_PATCHES := eco/counter_clear/rtl.patch eco/alignment_reset/rtl.patch $(NODE16_DIR)/tiles.patch
R22_BENCH_PATCHES := eco/counter_clear/bench.patch eco/alignment_reset/bench.patch
R22_SOURCES = $(subst rtl/,$(R22_SRC)/rtl/,$(NODE_SOURCES))

# patched sources, the RTL and the benches apart as for release 1.2
R22_RTL_STAMP := $(R22_SRC)/.rtl_patched
R22_BENCH_STAMP := $(R22_SRC)/.bench_patched

.PHONY: r22-sources
r22-sources: $(R22_RTL_STAMP) $(R22_BENCH_STAMP)

$(R22_RTL_STAMP): $(R22_RTL_PATCHES) $(wildcard rtl/*/*.sv)
	rm -rf $(R22_SRC)/rtl
	mkdir -p $(R22_SRC)
	cp -r rtl $(R22_SRC)/
	for patch in $(R22_RTL_PATCHES); do patch -p1 -s -d $(R22_SRC) < $$patch || exit 1; done
	touch $@

$(R22_BENCH_STAMP): $(R22_BENCH_PATCHES) $(wildcard tb/*.sv) $(wildcard tb/*.rst) $(wildcard tb/models/*.sv)
	rm -rf $(R22_SRC)/tb
	mkdir -p $(R22_SRC)
	cp -r tb $(R22_SRC)/
	for patch in $(R22_BENCH_PATCHES); do patch -p1 -s -d $(R22_SRC) < $$patch || exit 1; done
	touch $@

R22_XCHECK_FILES = $(wildcard tb/models/*.sv) $(R22_SRC)/rtl/common/*.sv $(R22_SRC)/rtl/tile/qrd_tile_pkg.sv \
  $(filter-out %/qrd_tile_pkg.sv,$(wildcard $(R22_SRC)/rtl/tile/*.sv)) $(R22_SRC)/rtl/node/*.sv

# revision 2.1's layout settings (flow/node16/r21.mk)
R22_VARS = NODE_BUILD=$(R22_BUILD) NODE_SOURCES="$(R22_SOURCES)" NODE_FLOORPLAN=$(NODE16_DIR)/floorplan.tcl \
  NODE_CONFIG=$(R22_CONFIG) NODE_SIGNOFF=$(BUILD)/signoff-node16-r22 NODE_EARLY=$(BUILD)/signoff-early-node16-r22 \
  NODE_CHECK_DEF=$(R22_BUILD)/final.def CHECKS_BUILD=$(R22_CHECKS) \
  SCAN_NODE_DEF=$(R22_BUILD)/final.def SCAN_NODE_BUILD=$(BUILD)/scan_node16_r22 \
  FLAT_NODE=$(R22_BUILD) FLAT_TILES=16 FLAT_BUILD=$(BUILD)/flat_node16_r22 \
  XCHECK_FILES="$(R22_XCHECK_FILES)" XCHECK_BUILD=$(R22_CHECKS)/xcheck \
  CI_NODE=$(CI_REAL)/qrd_node16_r22 GATE_UNREAD_NODE="$(call ci_unread,$(R22_CONFIG))" \
  VIEWS_CONFIG=$(R22_CONFIG) LIBERTY_CHECK_BUILD=$(R22_CHECKS)/liberty \
  NODE_SYNTH_SDC=constraints/qrd_node16_synth.sdc NODE_CTS_ROOT=$(NODE16_CTS_ROOT) NODE_CTS_BUFFERS="$(NODE16_CTS_BUFFERS)" \
  NODE_PLACE_SCRIPTS="$(NODE16_DIR)/spares.tcl" NODE16_AS_NODE=1 RELEASE_AS_NODE=1
R22 = $(R21_LAYOUT_ENV) $(MAKE) --no-print-directory $(R22_VARS)

.PHONY: r22-synth r22-floorplan r22-place r22-cts r22-groute r22-route r22-gds r22-signoff
r22-synth r22-floorplan r22-place r22-cts r22-groute r22-route r22-gds: $(R22_RTL_STAMP)
	$(R22) $(subst r22-,node-,$@)

r22-signoff: $(R22_RTL_STAMP) $(R22_BENCH_STAMP)
	$(R22) node-signoff

# the project's own checks on the release's layout
.PHONY: r22-early r22-checks r22-floorplan-check r22-floorplan-check-negative r22-bumps-check \
  r22-bumps-check-negative r22-xcheck r22-scan-shift r22-scan-shift-negative r22-flat-timing \
  r22-flat-timing-negative r22-liberty-check r22-liberty-check-negative r22-flow-gate r22-flow-gate-negative \
  r22-views equiv-r22 r22-port-slack r22-spares-check r22-spares-check-negative
r22-early r22-checks r22-floorplan-check r22-floorplan-check-negative r22-bumps-check r22-bumps-check-negative \
  r22-xcheck r22-scan-shift r22-scan-shift-negative r22-flat-timing r22-flat-timing-negative r22-liberty-check \
  r22-liberty-check-negative r22-flow-gate r22-flow-gate-negative r22-views equiv-r22 r22-port-slack: $(R22_RTL_STAMP)

r22-early r22-bumps-check r22-bumps-check-negative r22-xcheck r22-scan-shift r22-scan-shift-negative \
  r22-flat-timing r22-flat-timing-negative r22-liberty-check r22-liberty-check-negative r22-port-slack:
	$(R22) $(subst r22-,node-,$(subst r22-flat-timing,flat-timing,$(subst r22-xcheck,xcheck-node, \
	  $(subst r22-scan-shift,scan-shift-node,$(subst r22-bumps-check,bumps-check-node, \
	  $(subst r22-liberty-check,liberty-check-node,$@))))))

r22-floorplan-check:
	$(R22) floorplan-check-node

r22-floorplan-check-negative:
	$(R22) floorplan-check-node-negative

r22-flow-gate:
	$(R22) flow-gate-node

r22-flow-gate-negative:
	@mkdir -p $(CI_REAL)/node16_r22
	$(R22) flow-gate-node-negative CI_REAL=$(CI_REAL)/node16_r22

equiv-r22:
	$(R22) equiv-node

R22_SPARES = SPARES_DEF=$(R22_BUILD)/final.def SPARES_NETLIST=$(R22_BUILD)/final.v SPARES_BUILD=$(R22_CHECKS)/spares \
  SPARES_REPORT=$(R22_BUILD)/views/qrd_node_spares.rpt

r22-spares-check:
	$(MAKE) --no-print-directory $(R22_SPARES) spares-check

r22-spares-check-negative:
	$(MAKE) --no-print-directory $(R22_SPARES) spares-check-negative

r22-checks: r22-floorplan-check r22-bumps-check r22-xcheck r22-scan-shift r22-flat-timing r22-liberty-check \
  r22-spares-check

r22-views:
	@mkdir -p $(R22_BUILD)/views
	$(MAKE) --no-print-directory $(R22_SPARES) spares-report
	$(R22) node-views

# the release's abstract keeps release 2.0's pins and outline
.PHONY: r22-lef-check
r22-lef-check:
	$(PYTHON) flow/checks/lef_pins.py $(NODE16_BUILD)/views/qrd_node.lef $(R22_BUILD)/views/qrd_node.lef

$(R22_BUILD)/%.png: $(R22_BUILD)/%.def flow/node/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(R22_BUILD)/picture.log 2>&1

doc/images/qrd_node16_r22.png: $(R22_BUILD)/final.def flow/node/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(R22_BUILD)/picture.log 2>&1

endif
