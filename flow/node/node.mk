BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NODE_BUILD := $(BUILD)/qrd_node
NODE_VT ?= L SL
NODE_PARAMETERS ?=
NODE_SDC := constraints/qrd_node.sdc
NODE_CORNERS ?= slow fast
TILE_GDS ?= $(BUILD)/qrd_tile/final.gds
NODE_SOURCES := $(wildcard rtl/common/*.sv) $(wildcard rtl/node/*.sv)
TILE_VIEWS ?= $(BUILD)/qrd_tile/views
NODE_TILE_LIB = $(TILE_VIEWS)/qrd_tile_ss.lib
NODE_MACRO_LIBS = $(NODE_TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
NODE_LAYOUT = PLATFORM_DIR=$(PLATFORM_DIR) ASAP7_VT="$(NODE_VT)" NODE_BUILD=$(NODE_BUILD) NODE_SDC=$(NODE_SDC) TILE_VIEWS=$(TILE_VIEWS)
NODE_FLOORPLAN ?= flow/node/floorplan.tcl
NODE_CONFIG ?= signoff/qrd_node.toml
NODE_FLOORPLAN_SCRIPTS := $(NODE_FLOORPLAN) $(addprefix flow/node/,floorplan_start.tcl floorplan_north.tcl floorplan_end.tcl libs.tcl bank.tcl pins.tcl taps.tcl pdn.tcl) flow/tile/scan_swap.tcl

.PHONY: node-synth node-floorplan node-place node-cts node-groute node-route node-gds node-picture node-signoff

node-synth: $(NODE_BUILD)/synth.v
node-floorplan: $(NODE_BUILD)/floorplan.odb
node-place: $(NODE_BUILD)/placed.def
node-cts: $(NODE_BUILD)/cts.odb
node-groute: $(NODE_BUILD)/groute_repaired.odb
node-route: $(NODE_BUILD)/final.def
node-gds: $(NODE_BUILD)/final.gds
node-picture: $(NODE_BUILD)/floorplan.png $(NODE_BUILD)/placed.png doc/images/qrd_node.png

NODE_SYNTH_SDC ?= $(NODE_SDC)
$(NODE_BUILD)/synth.v: $(NODE_SOURCES) $(NODE_SYNTH_SDC) $(NODE_SDC) tools/synth.tcl $(NODE_TILE_LIB)
	mkdir -p $(NODE_BUILD)
	SYNTH_TOP=qrd_node SYNTH_SOURCES="$(NODE_SOURCES)" SYNTH_SDC=$(NODE_SYNTH_SDC) SYNTH_NETLIST=$@ \
	  SYNTH_VT="$(NODE_VT)" SYNTH_MACRO_LIBS="$(NODE_MACRO_LIBS)" SYNTH_PARAMETERS="$(NODE_PARAMETERS)" \
	  $(SYNTH) > $(NODE_BUILD)/synth.log 2>&1

$(NODE_BUILD)/floorplan.odb: $(NODE_BUILD)/synth.v $(NODE_FLOORPLAN_SCRIPTS) $(TILE_VIEWS)/qrd_tile.lef
	$(NODE_LAYOUT) $(PNR) $(NODE_FLOORPLAN) > $(NODE_BUILD)/floorplan.log 2>&1

$(NODE_BUILD)/floorplan.def: $(NODE_BUILD)/floorplan.odb
	@test -f $@

NODE_PLACE_SCRIPTS ?=
$(NODE_BUILD)/placed.def: $(NODE_BUILD)/floorplan.odb flow/node/place.tcl flow/node/scan_stitch.tcl flow/node/constraints.tcl \
  $(NODE_PLACE_SCRIPTS)
	$(NODE_LAYOUT) $(PNR) flow/node/place.tcl > $(NODE_BUILD)/place.log 2>&1

# clock trees and the stages after them repair hold at the fast corner
NODE_CTS_ROOT ?= BUFx12_ASAP7_75t_L
NODE_CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L
$(NODE_BUILD)/cts.odb: $(NODE_BUILD)/placed.def flow/node/cts.tcl flow/node/constraints.tcl \
  $(foreach corner,ss tt ff,$(TILE_VIEWS)/qrd_tile_$(corner).lib)
	$(NODE_LAYOUT) CORNERS="$(NODE_CORNERS)" CTS_ROOT_BUFFER=$(NODE_CTS_ROOT) CTS_BUFFERS="$(NODE_CTS_BUFFERS)" \
	  $(PNR) flow/node/cts.tcl > $(NODE_BUILD)/cts.log 2>&1

$(NODE_BUILD)/groute_repaired.odb: $(NODE_BUILD)/cts.odb flow/node/groute.tcl flow/node/constraints.tcl
	$(NODE_LAYOUT) CORNERS="$(NODE_CORNERS)" $(PNR) flow/node/groute.tcl > $(NODE_BUILD)/groute.log 2>&1

$(NODE_BUILD)/route.odb: $(NODE_BUILD)/groute_repaired.odb flow/node/route.tcl flow/node/constraints.tcl
	$(NODE_LAYOUT) CORNERS="$(NODE_CORNERS)" $(PNR) flow/node/route.tcl > $(NODE_BUILD)/route.log 2>&1

# repairs on the extracted routes
# one corner a session, as the sign-off times them: hold at FF, hold at SS
# with the fill, then threshold swaps at SS. OpenROAD extracts each session's
# parasitics from its DEF with the platform's rules and via resistances, as
# the sign-off does. the layout tool's own extraction read about 10% more
# capacitance, and port paths up to 8.5 ps slower at SS.
NODE_ECO = $(NODE_LAYOUT) $(PNR)
NODE_EXTRACT = $(NODE_LAYOUT) openroad -no_init -no_splash -threads $(THREADS) -exit flow/node/eco_extract.tcl
NODE_ECO_SCRIPTS = flow/node/libs.tcl flow/node/eco_outputs.tcl

$(NODE_BUILD)/route.def: $(NODE_BUILD)/route.odb flow/node/eco_def.tcl
	ECO_DB=$< ECO_DEF=$@ $(PNR) flow/node/eco_def.tcl > $(NODE_BUILD)/route_def.log 2>&1

$(NODE_BUILD)/route.spef $(NODE_BUILD)/eco_hold.spef $(NODE_BUILD)/eco.spef: $(NODE_BUILD)/%.spef: $(NODE_BUILD)/%.def flow/node/eco_extract.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(NODE_EXTRACT) > $(NODE_BUILD)/$*_extract.log 2>&1

$(NODE_BUILD)/eco_hold.odb $(NODE_BUILD)/eco_hold.def &: $(NODE_BUILD)/route.spef flow/node/eco_hold.tcl $(NODE_ECO_SCRIPTS)
	CORNER=FF $(NODE_ECO) flow/node/eco_hold.tcl > $(NODE_BUILD)/eco_hold.log 2>&1

$(NODE_BUILD)/eco.odb $(NODE_BUILD)/eco.def &: $(NODE_BUILD)/eco_hold.spef flow/node/eco.tcl $(NODE_ECO_SCRIPTS)
	CORNER=SS $(NODE_ECO) flow/node/eco.tcl > $(NODE_BUILD)/eco.log 2>&1

# the swaps leave every wire in place, and the final layout is extracted
# again and reported one corner a session
$(NODE_BUILD)/final.def: $(NODE_BUILD)/eco.spef flow/node/eco_swap.tcl flow/node/eco_report.tcl flow/node/eco_extract.tcl $(NODE_ECO_SCRIPTS)
	CORNER=SS $(NODE_ECO) flow/node/eco_swap.tcl > $(NODE_BUILD)/eco_swap.log 2>&1 || { rm -f $@; exit 1; }
	EXTRACT_DEF=$@ EXTRACT_SPEF=$(NODE_BUILD)/final.spef $(NODE_EXTRACT) > $(NODE_BUILD)/final_extract.log 2>&1 \
	  || { rm -f $@; exit 1; }
	for corner in SS TT FF; do \
	  CORNER=$$corner $(NODE_ECO) flow/node/eco_report.tcl > $(NODE_BUILD)/eco_report_$$corner.log 2>&1 \
	    || { rm -f $@; exit 1; }; done

# worst port slack by group on the final layout, one corner a session, in the
# sign-off's main mode
NODE_PORT_CORNERS ?= SS TT FF
.PHONY: node-port-slack
node-port-slack: $(NODE_BUILD)/final.def flow/node/port_slack.tcl $(NODE_ECO_SCRIPTS)
	@for corner in $(NODE_PORT_CORNERS); do \
	  CORNER=$$corner SIGNOFF_MODE=func $(NODE_ECO) flow/node/port_slack.tcl \
	    > $(NODE_BUILD)/port_slack_$$corner.log 2>&1 || { tail -5 $(NODE_BUILD)/port_slack_$$corner.log; exit 1; }; \
	  sed -n '/^reference/p; /^port slack/,$$p' $(NODE_BUILD)/port_slack_$$corner.log; done

$(NODE_BUILD)/final.gds: $(NODE_BUILD)/final.def flow/node/gds.py $(TILE_GDS)
	$(NODE_LAYOUT) TILE_GDS=$(TILE_GDS) $(PYTHON) flow/node/gds.py $< $@ qrd_node > $(NODE_BUILD)/gds.log 2>&1

doc/images/qrd_node.png: $(NODE_BUILD)/final.def flow/node/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(NODE_BUILD)/picture.log 2>&1

# the tile's own run must have passed on the same GDS and RTL
NODE_SIGNOFF ?= $(BUILD)/signoff-node
node-signoff: $(NODE_BUILD)/final.gds
	signoff run $(NODE_CONFIG) -j $(SIGNOFF_JOBS) --out $(NODE_SIGNOFF)

$(NODE_BUILD)/%.png: $(NODE_BUILD)/%.def flow/node/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit flow/node/picture.tcl > $(NODE_BUILD)/picture.log 2>&1

# supply bumps
# the drop analysis feeds each rail at the M9 straps under its bumps, which
# the configuration lists. node-bumps writes them, bumps-check-node fails when
# the committed list and the floorplan's straps differ.
.PHONY: node-bumps bumps-check-node bumps-check-node-negative
node-bumps: $(NODE_BUILD)/floorplan.def
	$(PYTHON) flow/node/bumps.py $< $(NODE_CONFIG)

bumps-check-node: $(NODE_BUILD)/floorplan.def
	$(PYTHON) flow/node/bumps.py $< $(NODE_CONFIG) --check

# one feed point moved by a track must be caught
bumps-check-node-negative: $(NODE_BUILD)/floorplan.def
	@mkdir -p $(BUILD)/checks/bumps
	@sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1.000, /' $(NODE_CONFIG) > $(BUILD)/checks/bumps/moved.toml
	@test $$(diff $(NODE_CONFIG) $(BUILD)/checks/bumps/moved.toml | grep -c '^<') -eq 1
	@if $(PYTHON) flow/node/bumps.py $< $(BUILD)/checks/bumps/moved.toml --check; then \
	  echo "bumps: the moved source is not caught"; exit 1; else echo "bumps: the moved source is caught"; fi
